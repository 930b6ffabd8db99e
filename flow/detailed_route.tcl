source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
read_db [file join $build_dir 5_1_setup.odb]
if {![grt::have_routes]} { error "5_1_setup.odb holds no global routes" }

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations_report [file join $build_dir 5_2_route_drc.rpt]
detailed_route -droute_end_iter $first_route_end_iteration -output_drc $violations_report -verbose 1

# ROUTER VIOLATIONS
set markers 0
set counts [dict create]
set report [open $violations_report r]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
        incr markers
        dict incr counts $type
    }
}
close $report
puts "ROUTE $markers router violations"
dict for {type count} $counts { puts "ROUTE   $count $type" }

if {![design_is_routed]} { puts "ROUTE some nets are left unrouted" }
report_wire_length -detailed_route -summary

write_db [file join $build_dir 5_2_route.odb]
