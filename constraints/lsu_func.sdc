set lsu_mode func
source constraints/lsu_clocks.tcl

# MODE
# Functional mode selects the functional clocks at every group clock mux.
set_case_analysis 0 [get_ports test_mode]
# The scan enable stays low in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/lsu_boundary.tcl
source constraints/lsu_functional_ports.tcl
source constraints/lsu_test_ports.tcl
source constraints/lsu_resets.tcl
