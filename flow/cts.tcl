source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
source [file join $flow_root flow clock_edit.tcl]
set_thread_count $flow_threads
set flow_corners $cts_corners
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir 3_3_scan.odb]
source [file join $flow_root flow parasitics.tcl]
read_constraints [file join $flow_root constraints lsu_flow.sdc]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set started [clock seconds]
set cells_before [llength [$block getInsts]]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. Their clock
# pins leave the net here and join the register tree's nearest leaf once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set iterm [sta::sta_to_db_pin $pin]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "CTS [llength $sram_clocks] SRAM clock pins off the tree"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# The nets of a tree that drive flops directly, found through its buffers but not its clock gates
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[matches_any $master $::scan_flop_masters]} {
                set leaf 1
            } elseif {![matches_any $master $::scan_gate_masters] && ![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
        if {$leaf} { lappend leaves $net }
    }
    return $leaves
}

foreach item $sram_clocks {
    lassign $item iterm root_name
    set root [$block findNet $root_name]
    set macro [[$iterm getInst] getName]
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set best_distance 1e30
    foreach net [leaf_nets $root] {
        set driver [$net getFirstOutput]
        lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of $root_name for $macro" }
    $iterm connect $best
    puts [format "CTS %s on %s, %.1f um from its driver" $macro [$best getName] [expr {$best_distance / double($units)}]]
}

# TREE SINKS
set_propagated_clock [all_clocks]
set_placement_padding -global -left $place_pad_left -right $place_pad_right
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster $cts_leaf_buffer]
set delay_master [[ord::get_db] findMaster $cts_delay_master]
set trim_master [[ord::get_db] findMaster $cts_trim_master]
set added_count 0

# New and moved cells are legalized before every measurement, so that each one reads the wires it will keep.
proc legalize {} {
    detailed_placement
    estimate_parasitics -placement
}

# Late rising arrival at the slow corner in ps, less the clock's edge, at every edge-triggered register of the
# clocks given, SRAM clock pins included. The clock tree check reads the same figure.
proc sink_latencies {clocks} {
    set corner [lindex $::cts_corners 0]
    sta::worst_slack_cmd max
    set found {}
    foreach clock $clocks {
        set key [list $clock $corner rise]
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
            if {![dict exists $times $key]} continue
            set iterm [sta::sta_to_db_pin $pin]
            dict set found $iterm [expr {[dict get $times $key] * 1e12}]
            dict set ::sink_clocks $iterm $clock
        }
    }
    return $found
}

# LEAF SLEW
# Some leaf buffers stand far from their flops (one drove store queue flops 60 to 80 um away, 215 ps of slew at
# the typical corner). The sinks of such a leaf are split by pin location until each part spans at most
# cts_leaf_span, and an SRAM's clock pins make a part of their own. A leaf buffer is cloned, one copy a part at the
# part's centre, so the flops stay at the tree's depth; a second buffer in series would make them late. Only a leaf
# driven by a clock gate or a mux takes buffers behind its driver. A slow leaf that needs no split has its buffer
# moved to its sinks, and upsized on the second pass. The estimate reads a spread leaf's wires short: in the clean
# run of 5e7adc6, store queue entry leaves spanning 44 to 73 um read at most 60 ps at SS here and up to 102.5 ps at TT
# once routed. The first pass therefore also takes every leaf whose pins, its buffer's included, span more than
# cts_leaf_split_span: it is split, or its buffer moved to its sinks, as a slow leaf is. On a trial that counted the
# sinks alone, two entry leaves whose buffers stood 17 to 47 um from their flops kept 60.6 and 67.3 ps at TT on the
# estimate from global routing.
source [file join $flow_root flow clock_split.tcl]

# Width plus height of the box around a net's pins, its driver's included, in database units
proc sink_span {net} {
    if {[dict exists $::spans $net]} { return [dict get $::spans $net] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[llength $xs] < 2 ? 0 : [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    dict set ::spans $net $span
    return $span
}
set spans [dict create]

set resize_master [[ord::get_db] findMaster $cts_leaf_resize]
for {set pass 0} {$pass < $cts_slew_passes} {incr pass} {
    set slow_nets {}
    set spread 0
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net in $slow_nets} continue
        if {[get_property $pin slew_max] > $cts_leaf_slew} {
            lappend slow_nets $net
        } elseif {$pass == 0 && [sink_span $net] > $cts_leaf_split_span * $units} {
            lappend slow_nets $net
            incr spread
        }
    }
    set counts [dict create cloned 0 moved 0 resized 0 inserted 0]
    foreach net $slow_nets {
        set driver [[$net getFirstOutput] getInst]
        set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set parts [split_by_location $sinks]
        if {![string match BUF* [[$driver getMaster] getName]]} {
            foreach part $parts {
                lassign $part iterms x y
                set inst [new_buffer $buffer_master clock_leaf $x $y]
                [$inst findITerm A] connect $net
                drive_part $inst $iterms
                dict incr counts inserted
            }
            continue
        }
        dict incr counts cloned [clone_by_parts $driver $parts]
        dict incr counts moved
        if {$pass > 0 && [llength $parts] == 1 && [$driver getMaster] ne $resize_master} {
            $driver swapMaster $resize_master
            dict incr counts resized
        }
    }
    puts "CTS pass $pass: [llength $slow_nets] leaf nets over $cts_leaf_slew ps of slew or $cts_leaf_split_span um\
        of span ($spread by span alone); [dict get $counts cloned]\
        buffers cloned, [dict get $counts moved] moved, [dict get $counts resized] resized,\
        [dict get $counts inserted] inserted behind gates"
    if {![llength $slow_nets]} break
    legalize
}

# DELAY CHAINS
# Brings every set of sinks to within the tolerance of its target, the latest set of its group less the margin.
# The latest set is taken each round from the sets that hold no chain of this balance, since the chains' loads and
# legalization move the untouched sets too. A set below its target takes a chain and a set above it gives back
# buffers of its own chain. The first round takes the delay of one buffer from the settings, and later rounds take
# the median of what the changed sets moved a buffer.
proc balance {label clocks sets margin tolerance} {
    set step $::cts_delay_step
    set before [dict create]
    set changed [dict create]
    set touched [dict create]
    for {set round 0} {$round < $::cts_balance_rounds} {incr round} {
        set latencies [sink_latencies $clocks]
        set moves {}
        set now [dict create]
        set latest [dict create]
        set reference [dict create]
        dict for {key item} $sets {
            set group [lindex $item 2]
            set value [mean_of $latencies [lindex $item 1]]
            dict set now $key $value
            if {![dict exists $latest $group] || $value > [dict get $latest $group]} {
                dict set latest $group $value
            }
            if {[dict exists $changed $key]} {
                lappend moves [expr {($value - [dict get $before $key]) / double([dict get $changed $key])}]
            }
            if {[dict exists $touched $key]} continue
            if {![dict exists $reference $group] || $value > [dict get $reference $group]} {
                dict set reference $group $value
            }
        }
        set targets [dict merge $latest $reference]
        if {[llength $moves]} { set step [median $moves] }
        if {$step < 1.0} { error "a delay buffer moved $label by only $step ps" }
        set before $now
        set changed [dict create]
        set short 0.0
        set over 0.0
        set added 0
        set removed 0
        set trimmed 0
        dict for {key item} $sets {
            lassign $item pin iterms group
            set offset [expr {[dict get $targets $group] - $margin - [dict get $now $key]}]
            set short [expr {max($short, $offset)}]
            set over [expr {max($over, -$offset)}]
            if {abs($offset) <= $tolerance} continue
            set count [expr {int(round($offset / $step))}]
            if {$count > 0} {
                insert_chain $pin $count
                dict set changed $key $count
                dict set touched $key 1
                incr added $count
            } elseif {$count < 0} {
                set taken 0
                while {$taken < -$count && [remove_chain_buffer $pin]} { incr taken }
                if {$taken} { dict set changed $key [expr {-$taken}] }
                incr removed $taken
            } else {
                set done [trim_chain $pin $offset $step]
                if {$done} { dict set touched $key 1 }
                incr trimmed $done
            }
        }
        puts [format "CTS %s round %d: %.1f ps short and %.1f ps over at most, %.1f ps a buffer, %d delay buffers\
            added, %d removed, %d trimmed" $label $round $short $over $step $added $removed $trimmed]
        if {!$added && !$removed && !$trimmed} break
        legalize
    }
}

# LEAF BALANCE
# Each group clock mux starts a tree of its own. Inside a tree, every leaf comes to within the tolerance of the
# latest leaf less the tolerance, through a chain at its buffer's input, or behind a clock gate that drives flops
# itself.
set latencies [sink_latencies $cts_balanced_clocks]
set roots [dict create]
set root_clocks [dict create]
set leaf_members [dict create]
dict for {iterm latency} $latencies {
    set mux [root_mux $iterm]
    if {$mux eq ""} { error "[[$iterm getInst] getName] is on no group clock mux" }
    dict lappend roots [$mux getName] $iterm
    dict set root_clocks [$mux getName] [dict get $sink_clocks $iterm]
    dict lappend leaf_members [[$iterm getNet] getName] $iterm
}
set leaf_sets [dict create]
set leaf_means [dict create]
dict for {name iterms} $leaf_members {
    set inst [[[$block findNet $name] getFirstOutput] getInst]
    if {[matches_any [$inst getName] $cts_group_muxes]} continue
    set pin [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {[string match BUF* [[$inst getMaster] getName]]} { set pin [$inst findITerm A] }
    set root [[root_mux [lindex $iterms 0]] getName]
    dict set leaf_sets $name [list $pin $iterms $root]
    dict lappend leaf_means $root [mean_of $latencies $iterms]
}

proc report_leaves {label} {
    set latencies [sink_latencies $::cts_balanced_clocks]
    set means [dict create]
    dict for {name item} $::leaf_sets { dict lappend means [lindex $item 2] [mean_of $latencies [lindex $item 1]] }
    dict for {root values} $means {
        set pins [lmap iterm [dict get $::roots $root] { dict get $latencies $iterm }]
        puts [format "CTS %s %s: %d leaves, leaf means %.1f to %.1f ps, pins %.1f to %.1f ps, mean %.1f ps" $label \
            $root [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [mean $pins]]
    }
}

dict for {root values} $leaf_means {
    puts [format "CTS %s: %d pins, %d leaves, leaf means %.1f to %.1f ps" $root [llength [dict get $roots $root]] \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
balance leaves $cts_balanced_clocks $leaf_sets $cts_leaf_tolerance $cts_leaf_tolerance
report_leaves "after leaf balance"

# FUNCTIONAL BALANCE
# The trees of clk and clk_l2 come up to the latest one through a chain at the mux input from the clock pin, which
# leaves the group clocks as they are. clk and clk_l2 then meet on their shared edges and the groups agree.
set latencies [sink_latencies $cts_synchronous_clocks]
set means [dict create]
dict for {root iterms} $roots {
    if {[dict get $root_clocks $root] ni $cts_synchronous_clocks} continue
    dict set means $root [mean_of $latencies $iterms]
}
set input_sets [dict create]
dict for {root root_mean} $means {
    set clock [dict get $root_clocks $root]
    set pin [mux_input [$block findInst $root] $clock]
    dict set input_sets $root [list $pin [dict get $roots $root] functional]
    puts [format "CTS %s: %s mean %.1f ps" $root $clock $root_mean]
}
balance inputs $cts_synchronous_clocks $input_sets 0.0 $cts_root_tolerance

# GROUP CLOCK DRIVERS
# Each group clock flop in the divider drives its inverter across the block with its x1 output (560 ps of slew on
# the group 0 clock). Tree buffers take that wire, one every cts_repeater_span on the way to the far loads. A single
# buffer at the flop left about 100 ps of wire delay on group 0 at every corner, which the other groups' delay
# buffers matched at SS but not at FF.
set group_drivers {}
dict for {root iterms} $roots {
    set net [[mux_input [$block findInst $root] $cts_group_clock_flops] getNet]
    while {![matches_any [[[$net getFirstOutput] getInst] getName] $cts_group_clock_flops]} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver ni $group_drivers} { lappend group_drivers $driver }
}
set span [expr {$cts_repeater_span * $units}]
foreach driver $group_drivers {
    lassign [centre [[$driver getInst] getBBox]] x y
    set loads [lmap iterm [[$driver getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set far {}
    foreach iterm $loads {
        lassign [centre [$iterm getBBox]] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $span / 2} { lappend far $iterm }
    }
    if {![llength $far]} { set far $loads }
    set end_x [expr {round([mean [lmap iterm $far { lindex [centre [$iterm getBBox]] 0 }]])}]
    set end_y [expr {round([mean [lmap iterm $far { lindex [centre [$iterm getBBox]] 1 }]])}]
    set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
    set count [expr {max(1, int(ceil($distance / $span)))}]
    set output [new_net]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    set previous [$driver getNet]
    for {set k 0} {$k < $count} {incr k} {
        set inst [new_buffer $buffer_master clock_repeater [expr {$x + ($end_x - $x) * $k / $count}] \
            [expr {$y + ($end_y - $y) * $k / $count}]]
        [$inst findITerm A] connect $previous
        set previous [expr {$k == $count - 1 ? $output : [new_net]}]
        [$inst findITerm Y] connect $previous
    }
    puts [format "CTS %s: %d of %d loads %.1f um away, %d repeaters" [[$driver getInst] getName] [llength $far] \
        [llength $loads] [expr {$distance / double($units)}] $count]
}
legalize

# SHIFT BALANCE
# Every tree of every group, pclk included, comes up to the latest group clock through a chain at the mux input
# from the test clock divider. The groups then rise together in capture, and each group's edges stay close in shift.
set latencies [sink_latencies $cts_group_clocks]
set means [dict create]
dict for {root iterms} $roots {
    dict set means $root [mean_of $latencies $iterms]
}
set group_sets [dict create]
dict for {root root_mean} $means {
    set iterms [dict get $roots $root]
    set pin [mux_input [$block findInst $root] $cts_group_clock_flops]
    dict set group_sets $root [list $pin $iterms shift]
    puts [format "CTS %s: shift mean %.1f ps" $root $root_mean]
}
balance groups $cts_group_clocks $group_sets 0.0 $cts_root_tolerance

# DATA SRAM CLOCK SKEW
# The data macros' write inputs end the block's longest paths (the store drain through the entry select, about
# 1 ns of logic and wire), while their read outputs had 233 to 392 ps of setup slack and their inputs 24 to 46 ps of
# hold at FF in the clean run of 5e7adc6. The capture side there read the macro's clock early, with the 5% derate
# on a tree that shares only the root with the launching flop. Each data macro's clock pin therefore takes a chain
# of tree buffers of its own, after the balance, until it comes cts_data_sram_skew after the mean of its clock's
# registers, within cts_data_sram_tolerance. Tree buffers keep the macro's clock slew as the leaves' (two BUFx2
# delay buffers in front of the 25 fF pin put the macros 86 to 106 ps after the registers' mean on a trial). The
# tag macros' read outputs had only 12 to 81 ps and keep the tree's latency.
set sram_master [[ord::get_db] findMaster $cts_leaf_buffer]
set skewed_pins {}
foreach item $sram_clocks {
    set iterm [lindex $item 0]
    if {[[[$iterm getInst] getMaster] getName] in $cts_skewed_macros} { lappend skewed_pins $iterm }
}
set step $cts_data_sram_step
set before [dict create]
for {set round 0} {$round < $cts_balance_rounds} {incr round} {
    set latencies [sink_latencies $cts_synchronous_clocks]
    set moves {}
    dict for {iterm count} $before {
        lappend moves [expr {([dict get $latencies $iterm] - [lindex $count 1]) / double([lindex $count 0])}]
    }
    if {[llength $moves]} { set step [median $moves] }
    set registers {}
    dict for {iterm latency} $latencies {
        if {$iterm ni $skewed_pins && [dict get $sink_clocks $iterm] eq "clk"} { lappend registers $latency }
    }
    set target [expr {[mean $registers] + $cts_data_sram_skew}]
    set before [dict create]
    set short 0.0
    foreach iterm $skewed_pins {
        set offset [expr {$target - [dict get $latencies $iterm]}]
        set short [expr {max($short, abs($offset))}]
        if {abs($offset) <= $cts_data_sram_tolerance || $offset < 0} continue
        set count [expr {max(1, int(round($offset / $step)))}]
        insert_chain $iterm $count $sram_master
        dict set before $iterm [list $count [dict get $latencies $iterm]]
    }
    puts [format "CTS data SRAM round %d: target %.1f ps, %.1f ps off at most, %.1f ps a buffer, %d pins changed" \
        $round $target $short $step [dict size $before]]
    if {![dict size $before]} break
    legalize
}

# LEGALIZATION
legalize
check_placement -verbose
global_connect

# TREE PROTECTION
# The later repair steps read these marks from the database, so they cannot resize the tree's buffers or swap their
# threshold. The group muxes and clock gates stay unmarked: electrical repair buffers their select and enable nets,
# and stops with RSZ-3006 at a load pin that is dont_touch.
set protected [get_cells -quiet {clkbuf_* delaybuf_* clock_leaf_* clock_delay_* clock_repeater_*}]
set_dont_touch $protected
puts "CTS [llength $protected] clock cells marked dont_touch"

# TREE REPORT
report_leaves "final"
set latencies [sink_latencies $cts_balanced_clocks]
foreach item $sram_clocks {
    set iterm [lindex $item 0]
    if {![dict exists $latencies $iterm]} continue
    puts [format "CTS %s/%s at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [dict get $latencies $iterm]]
}
foreach clock [concat $cts_balanced_clocks $cts_group_clocks] {
    set values [dict values [sink_latencies [list $clock]]]
    puts [format "CTS %s at %s: %d sinks, late latency %.1f to %.1f ps, skew %.1f ps, mean %.1f ps" $clock \
        [lindex $cts_corners 0] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [mean $values]]
}
puts [format "CTS %d cells added, %.1f min" [expr {[llength [$block getInsts]] - $cells_before}] \
    [expr {([clock seconds] - $started) / 60.0}]]
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min

write_db [file join $build_dir 4_1_cts.odb]
