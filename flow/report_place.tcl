source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir 3_2_detailed_place.odb]
source [file join $flow_root flow parasitics.tcl]
set mode func
if {[info exists ::env(FLOW_MODE)]} { set mode $::env(FLOW_MODE) }
read_constraints [file join $flow_root constraints lsu_$mode.sdc]
estimate_parasitics -placement

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return port
}

set report [open [file join $build_dir place_timing_$mode.txt] w]
puts $report [format "mode %s, corner SS, placement parasitics" $mode]
puts $report [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report ""
# The worst path of each pair of units, from the 5000 worst endpoints
set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set end [$path_end pin]
    set key [list [unit_of $start] [unit_of $end]]
    if {[dict exists $worst $key]} continue
    set clock [expr {[$path_end target_clk] eq "NULL" ? "none" : [get_name [$path_end target_clk]]}]
    dict set worst $key [list [sta::time_sta_ui [$path_end slack]] [expr {[llength [$path pins]] / 2}] $clock \
        [get_full_name $start] [get_full_name $end]]
}
puts $report [format "%-9s %-6s %-13s %-13s %-7s %s" slack_ps stages start_unit end_unit clock "start -> end"]
set rows 0
dict for {key row} $worst {
    lassign $row slack stages clock start end
    puts $report [format "%-9.1f %-6d %-13s %-13s %-7s %s -> %s" $slack $stages {*}$key $clock $start $end]
    if {[incr rows] == 20} break
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    >> [file join $build_dir place_timing_$mode.txt]
