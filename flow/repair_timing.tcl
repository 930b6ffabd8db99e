source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads

# STEP
# Each step reads one sign-off mode's own SDC. The flow SDC, which holds every mode's clocks at once, made each
# repair iteration about fifty times slower.
set step $::env(FLOW_REPAIR_STEP)
if {![dict exists $repair_steps $step]} { error "unknown repair step $step, expected one of [dict keys $repair_steps]" }
lassign [dict get $repair_steps $step] kind mode flow_corners input output
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir $input]
source [file join $flow_root flow parasitics.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints [file join $flow_root constraints lsu_$mode.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use
estimate_parasitics -placement

proc slacks {} {
    set line ""
    foreach corner $::flow_corners {
        set scene [expr {[llength $::flow_corners] > 1 ? [list -scene $corner] : {}}]
        append line [format "  %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $corner \
            [sta::worst_slack {*}$scene -max] [sta::total_negative_slack {*}$scene -max] \
            [sta::worst_slack {*}$scene -min] [sta::total_negative_slack {*}$scene -min]]
    }
    return $line
}

set started [clock seconds]
set cells_before [llength [$block getInsts]]
set before [slacks]
puts "REPAIR $step before:$before"

# REPAIR
if {$kind eq "setup"} {
    repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization \
        -repair_tns $repair_tns_percent -skip_last_gasp -verbose
} else {
    repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization \
        -max_buffer_percent $repair_max_buffer_percent -verbose
}
set after [slacks]
puts "REPAIR $step after:$after"

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
set report [open [file join $build_dir repair_$step.txt] w]
puts $report "$mode mode, clocks propagated, placement parasitics"
puts $report "before:$before"
puts $report "after: [slacks]"
puts $report [format "cells added: %d, %.1f min" [expr {[llength [$block getInsts]] - $cells_before}] \
    [expr {([clock seconds] - $started) / 60.0}]]
puts $report ""
close $report
report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 >> [file join $build_dir repair_$step.txt]

write_db [file join $build_dir $output]
