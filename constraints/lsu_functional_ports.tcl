# WEST: ISSUE, RESULTS, COMMIT, MICRO-TLB (clk)
set outside [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {iss_* cmt_* tlb_*}]
set west_outputs [get_ports -filter "direction == output" {iss_* res_* cmt_* tlb_*}]
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 555 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST: L2 CHANNELS (clk_l2)
set outside [at_mean_arrival clk_l2]
set_input_delay {*}$outside -max 445 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$outside -max 445 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" l2_*]

# SOUTH: APB (pclk)
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# APB CROSSING
# pclk is asynchronous to clk. The request and the clk domain's reset go through two-flop synchronizers, the
# command and the read data are held until the acknowledge. Each wire is bounded to one clk period, so held bits
# have settled before the synchronized request or acknowledge can sample them.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN LINK TO THE PCLK FLOPS
# In group 3 a chain passes from the clk_l2 flops to the pclk flops through a lockup latch. In functional mode no
# scan input is selected, so the link only needs the bound of a crossing, and has nothing to hold. The bound is
# written from the latches' clock pins, where the link's paths start; the latches exist once the chains are stitched.
set lockup_clock_pins [get_pins -quiet scan_lockup_*/CLK]
if {[llength $lockup_clock_pins]} {
    set_max_delay -ignore_clock_latency 1111 -from $lockup_clock_pins -to [get_clocks pclk]
    set_false_path -hold -from $lockup_clock_pins -to [get_clocks pclk]
}
