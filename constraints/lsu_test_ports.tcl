# SCAN PORTS IN FUNCTIONAL MODE
# Nothing samples the chains in func mode, but the last flop of each chain still drives its scan_out. The scan
# ports take the west pins' budgets against clk there, so that no port is left without a delay.
if {$lsu_mode eq "func"} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 500 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 555 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
    return
}

# SCAN ENABLE (phase 0)
# scan_en is registered on phase 0 and retimed for each group inside the unit.
set outside [at_mean_arrival shift_clk_phase0]
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SCAN CHAINS (group clocks)
# Chains 2g and 2g+1 belong to group g and are timed against that group's clock.
for {set group 0} {$group < 4} {incr group} {
    set outside [at_mean_arrival shift_clk$group]
    set chains [list [expr {2 * $group}] [expr {2 * $group + 1}]]
    set inputs [get_ports [lmap chain $chains { string cat scan_in\[$chain\] }]]
    set outputs [get_ports [lmap chain $chains { string cat scan_out\[$chain\] }]]
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# FUNCTIONAL PINS IN TEST
# The tester drives functional inputs and both resets within 100 ps after the falling edge of test_clk and strobes
# functional outputs 100 ps before its rising edge, so every group clock edge lies almost half a test_clk period
# from an input change and no test-only hold buffers are needed. In test mode the resets bypass their
# synchronizers and act as plain inputs.
if {$lsu_mode in {shift capture}} {
    set outside [at_mean_arrival test_clk]
    set functional_inputs [get_ports -filter "direction == input" {iss_* cmt_* tlb_* l2_* psel penable pwrite paddr* pwdata* rst_n presetn}]
    set functional_outputs [get_ports -filter "direction == output" {iss_* res_* cmt_* tlb_* l2_* prdata* pready pslverr}]
    set_input_delay {*}$outside -clock_fall -max 100 $functional_inputs
    set_input_delay {*}$outside -clock_fall -min 0 $functional_inputs
    set_output_delay {*}$outside -max 100 $functional_outputs
    set_output_delay {*}$outside -min 0 $functional_outputs
}
