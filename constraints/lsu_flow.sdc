set lsu_mode flow
source constraints/lsu_clocks.tcl

# MODE
# test_mode and scan_en stay free, so that shift paths are timed and repaired with the functional ones.
# test_mode selects either set of clocks at every group clock mux, so the two sets never meet.
set_clock_groups -logically_exclusive -group [get_clocks {clk clk_l2 pclk}] \
    -group [get_clocks {test_clk shift_clk*}]

source constraints/lsu_boundary.tcl
source constraints/lsu_functional_ports.tcl
source constraints/lsu_test_ports.tcl
source constraints/lsu_resets.tcl
