set lsu_mode capture
source constraints/lsu_clocks.tcl

# MODE
# Test mode selects the group clocks at every group clock mux.
set_case_analysis 1 [get_ports test_mode]

source constraints/lsu_boundary.tcl
source constraints/lsu_test_ports.tcl
