source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads
set flow_corners $cts_corners
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir 4_1_cts.odb]
source [file join $flow_root flow parasitics.tcl]
set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean clock arrival, and the shift clocks stand on the group muxes.
set ::clock_tree_built 1
set flow_sdc [file join $flow_root constraints lsu_flow.sdc]
if {[info exists ::env(FLOW_SDC_FILE)]} { set flow_sdc [file normalize $::env(FLOW_SDC_FILE)] }
read_constraints $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use
estimate_parasitics -placement

proc slacks {} {
    set line ""
    foreach corner $::cts_corners {
        append line [format "  %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    return $line
}

set started [clock seconds]
set cells_before [llength [$block getInsts]]
puts "REPAIR after the tree:[slacks]"

# ELECTRICAL REPAIR
repair_design -max_utilization $repair_max_utilization
set cells_design [llength [$block getInsts]]

# SCAN ENABLE HOLD
# A group's retimed enable changes on the test clock edge where that group's clock rises, and its flops must take
# the old value on that edge, so the enable has to reach them after the group's tree does (about half a
# nanosecond). A chain of hold buffers at the root of each enable tree delays every SE pin at once, where repair
# at the pins would pad each of about 2,700. The shift period leaves several nanoseconds of setup for it.
proc enable_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $loads
}

proc worst_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The chain goes between the enable's driver and its net, so every load keeps its net.
proc insert_delay {net count} {
    global block enable_delay_master enable_delay_count
    set master [[ord::get_db] findMaster $enable_delay_master]
    set driver [$net getFirstOutput]
    set location [[$driver getInst] getLocation]
    $driver disconnect
    set previous [odb::dbNet_create $block "scan_enable_delay_[incr enable_delay_count]_in"]
    $driver connect $previous
    for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master "scan_enable_delay_$enable_delay_count"]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        if {$k == $count - 1} {
            [$inst findITerm Y] connect $net
        } else {
            set previous [odb::dbNet_create $block "scan_enable_delay_[incr enable_delay_count]_in"]
            [$inst findITerm Y] connect $previous
        }
    }
}

set enable_delay_count 0
set enable_roots {}
for {set group 0} {$group < 4} {incr group} {
    # Net names keep the escapes of the netlist's brackets.
    set net "NULL"
    foreach pattern {{scan_en_group\[%d\]} {u_test_clock.scan_en_group\[%d\]}} {
        if {$net eq "NULL"} { set net [$block findNet [format $pattern $group]] }
    }
    if {$net eq "NULL"} { error "no retimed scan enable for group $group" }
    lappend enable_roots $net
}
set enable_pins [lmap net $enable_roots { enable_loads $net }]
set enable_before [lmap pins $enable_pins { worst_hold $pins }]
puts "REPAIR scan enable hold before: [lmap slack $enable_before { format %.1f $slack }] ps"

# A short chain first measures the delay of one buffer at the corner that binds. An enable whose pins already
# meet the target keeps its net as it is.
set enable_late {}
foreach net $enable_roots before $enable_before {
    if {$before < $enable_hold_target} {
        insert_delay $net $enable_delay_pilot
        lappend enable_late $net
    }
}
estimate_parasitics -placement
set enable_pilot [lmap pins $enable_pins { worst_hold $pins }]
# Wire and slew move the later buffers, so the chain grows until every enable meets the target.
set enable_last $enable_before
set enable_now $enable_pilot
set enable_added [lrepeat [llength $enable_roots] $enable_delay_pilot]
for {set round 0} {$round < 3} {incr round} {
    set grown 0
    foreach net $enable_roots last $enable_last now $enable_now added $enable_added index [lsearch -all $enable_roots *] {
        if {$net ni $enable_late || $now >= $enable_hold_target} continue
        set step [expr {($now - $last) / double($added)}]
        if {$step < 1.0} { error "the delay chain on [$net getName] moved its hold slack by only $step ps a buffer" }
        set more [expr {int(ceil(($enable_hold_target - $now) / $step))}]
        puts [format "REPAIR %s: %.1f ps a buffer, %d more" [$net getName] $step $more]
        insert_delay $net $more
        lset enable_added $index $more
        incr grown
    }
    if {!$grown} break
    estimate_parasitics -placement
    set enable_last $enable_now
    set enable_now [lmap pins $enable_pins { worst_hold $pins }]
    puts "REPAIR scan enable hold: [lmap slack $enable_now { format %.1f $slack }] ps"
}
puts "REPAIR after the enable chains:[slacks]"

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORT
set report [open [file join $build_dir cts_timing.txt] w]
puts $report "flow mode, clocks propagated, placement parasitics, [join $cts_corners { and }] corners"
puts $report ""
puts $report [format "%-7s %-12s %-12s %-12s %-12s" corner "WNS ps" "TNS ps" "hold WNS ps" "hold TNS ps"]
foreach corner $cts_corners {
    puts $report [format "%-7s %-12.1f %-12.1f %-12.1f %-12.1f" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $report ""
puts $report [format "cells added: %d by electrical repair, %d in scan enable delay chains" \
    [expr {$cells_design - $cells_before}] [expr {[llength [$block getInsts]] - $cells_design}]]
puts $report [format "repair time: %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
puts $report ""
sta::redirect_string_begin
foreach corner $cts_corners {
    report_clock_skew -setup -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
puts $report [sta::redirect_string_end]
close $report

write_db [file join $build_dir 4_2_design.odb]
