source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads
set flow_corners $route_corners
source [file join $flow_root flow libraries.tcl]
set route_input [file join $build_dir 4_8_repair.odb]
if {[info exists ::env(FLOW_ROUTE_INPUT)]} { set route_input [file normalize $::env(FLOW_ROUTE_INPUT)] }
read_db $route_input
source [file join $flow_root flow parasitics.tcl]
set ::clock_tree_built 1
read_constraints [file join $flow_root constraints lsu_flow.sdc]
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use

# LAYERS
# Capacity held back per layer, from the congestion report of the placed block. The M7 reservation is made of
# obstructions in the database, which the router already counts as blocked.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
set congestion_report [file join $build_dir 5_1_congestion.rpt]
global_route -congestion_iterations $route_congestion_iterations \
    -critical_nets_percentage $route_critical_nets_percent \
    -congestion_report_file $congestion_report -verbose
report_wire_length -global_route -summary

estimate_parasitics -global_routing
report_corner_timing global_route

# TIMING REPAIR
if {$route_repair} {
    repair_design -max_utilization $route_max_utilization
    repair_timing -setup -setup_margin $route_setup_margin -max_utilization $route_max_utilization
    repair_timing -hold -hold_margin $route_hold_margin -max_utilization $route_max_utilization

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $build_dir 5_1_congestion_repair.rpt]
    check_placement
    global_connect

    estimate_parasitics -global_routing
    report_corner_timing global_route_repaired
    report_wire_length -global_route -summary
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules. check_antennas then finds nothing, yet on the placed block it had
# not finished after a quarter of an hour, so it runs only where a layer has a rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr antenna_layers }
}
if {$antenna_layers} {
    check_antennas -report_file [file join $build_dir 5_1_antennas.rpt]
} else {
    puts "ANTENNA no layer has an antenna rule, check_antennas skipped"
}

report_design_area
write_db [file join $build_dir 5_1_global_route.odb]
