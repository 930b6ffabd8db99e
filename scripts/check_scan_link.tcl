source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $flow_threads

# SESSION
# Functional mode at the slow corner, where the link from the clk_l2 lockup latches to the pclk flops is a crossing
# whose bound comes from the SDC's max delay through the latch outputs.
source [file join $platform_dir liberty_suppressions.tcl]
foreach file [concat [corner_libs SS] $macro_libs] { read_liberty $file }
read_db $::env(CHECK_ODB)
source [file join $flow_root flow parasitics.tcl]
set ::clock_tree_built 1
read_sdc [file join $flow_root constraints lsu_func.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF_SS)]} {
    read_spef $::env(CHECK_SPEF_SS)
} else {
    estimate_parasitics -placement
}

# LINK PATHS
set outputs [get_pins -quiet scan_lockup_*/Q]
if {![llength $outputs]} {
    puts "FAIL scan_link no lockup latch in the database"
    exit 1
}
set ends [find_timing_paths -from [get_clocks clk_l2] -through $outputs -to [get_clocks pclk] -group_path_count 100 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set bound 0
set unbound {}
set worst ""
foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {[$end is_path_delay]} {
        incr bound
    } else {
        lappend unbound [get_full_name [$end pin]]
    }
}
foreach end $ends {
    puts [format "%s %s slack %.3f ns" [expr {[$end is_path_delay] ? "bound" : "unbound"}] \
        [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
}

set ok [expr {$bound > 0 && ![llength $unbound] && $worst >= 0}]
if {$bound == 0} {
    puts "FAIL scan_link no path from clk_l2 through the lockup latches to pclk carries the SDC's max delay"
} else {
    puts [format "%s scan_link %d paths from clk_l2 through the lockup latches to pclk, %d under the max delay,\
        worst slack %.3f ns at SS" [expr {$ok ? "PASS" : "FAIL"}] [llength $ends] $bound $worst]
}
if {!$ok} { exit 1 }
