# CLOCK BALANCE ON THE ROUTED DATABASE
# The tree stage balances on placement estimates. Routed and extracted, the clean run of adde99c read clk from
# 475.5 to 550.9 ps at SS and the group means in shift 32.9 ps apart, where the tree stage had read both within
# its tolerances. This step makes the tree stage's kind of edit on the extracted parasitics of the first route.
# In func mode the trees of clk_l2 come to the mean of clk, and a leaf whose pins leave the window around the
# median of clk and clk_l2 takes delay buffers at its input or gives back buffers of its chain. In shift mode
# every group tree comes to one mean through the chain at its mux input from the test clock divider. A session
# makes one round of edits, since a changed net reads its pins alone until the next session's estimate.
source [file join $flow_root flow clock_edit.tcl]
set units [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $cts_delay_master]
set trim_master [[ord::get_db] findMaster $cts_trim_master]
set added_count 0
set edits [dict create added 0 removed 0 trimmed 0 unmet 0]

# Latency at every edge-triggered register of the clocks given, as the clock tree check reads it: the late rising
# arrival less the clock's ideal edge.
proc register_latencies {clocks} {
    set found [dict create]
    foreach {clock edge} $clocks {
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} { error "[get_full_name $pin] has no arrival of $clock" }
            set iterm [sta::sta_to_db_pin $pin]
            dict set found $iterm [expr {$arrival - $edge}]
            dict set ::sink_clocks $iterm $clock
        }
    }
    return $found
}

proc spread {values} {
    return [format "%.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [mean $values]]
}

proc new_cells_kept {} {
    foreach inst [$::block getInsts] {
        if {[string match clock_delay_* [$inst getName]] && ![$inst isDoNotTouch]} { $inst setDoNotTouch 1 }
    }
}

# FUNCTIONAL TREES
# Every tree of clk_l2 comes to the mean of clk through the chain at its mux input from the clock pin, and its
# leaves are then judged with the move that this should give.
if {$mode eq "func"} {
    set latencies [register_latencies {clk 0 clk_l2 0}]
    set trees [dict create]
    set registers {}
    dict for {iterm latency} $latencies {
        if {[[[$iterm getInst] getMaster] getName] in $cts_skewed_macros} continue
        dict lappend trees [[root_mux $iterm] getName] $iterm
        if {[dict get $sink_clocks $iterm] eq "clk"} { lappend registers $latency }
    }
    set target [mean $registers]
    dict for {root iterms} $trees {
        set clock [dict get $sink_clocks [lindex $iterms 0]]
        set value [mean_of $latencies $iterms]
        puts [format "ECO clock tree %s on %s: %d pins, %s" $root $clock [llength $iterms] \
            [spread [lmap iterm $iterms { dict get $latencies $iterm }]]]
        if {$clock ne "clk_l2"} continue
        set offset [expr {$target - $value}]
        if {abs($offset) <= $cts_root_tolerance} continue
        set pin [mux_input [$block findInst $root] clk_l2]
        set count [expr {int(round($offset / $cts_delay_step))}]
        set moved 0.0
        if {$count > 0} {
            insert_chain $pin $count
            dict incr edits added $count
            set moved [expr {$count * $cts_delay_step}]
        } elseif {$count < 0} {
            set taken 0
            while {$taken < -$count && [remove_chain_buffer $pin]} { incr taken }
            dict incr edits removed $taken
            set moved [expr {-$taken * $cts_delay_step}]
        } else {
            set done [trim_chain $pin $offset $cts_delay_step]
            dict incr edits trimmed $done
            if {$done} { set moved $offset }
        }
        foreach iterm $iterms { dict set latencies $iterm [expr {[dict get $latencies $iterm] + $moved}] }
        puts [format "ECO clock tree %s: %+.1f ps to the mean of clk, %+.1f ps expected" $root $offset $moved]
    }
}

# LEAVES
# The window sits around the median of clk and clk_l2, or higher where a late leaf has too few chain buffers to
# give back. A leaf below it takes delay buffers at its input, as many as keep its last pin inside.
if {$mode eq "func"} {
    set leaves [dict create]
    set window {}
    dict for {iterm latency} $latencies {
        if {[[[$iterm getInst] getMaster] getName] in $cts_skewed_macros} continue
        dict lappend leaves [[$iterm getNet] getName] $iterm
        lappend window $latency
    }
    set high [expr {[median $window] + $eco_clock_window / 2.0}]
    set items [dict create]
    dict for {name iterms} $leaves {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set pin [$net getFirstOutput]
        if {[string match BUF* [[$driver getMaster] getName]]} { set pin [$driver findITerm A] }
        set values [lmap iterm $iterms { dict get $latencies $iterm }]
        set chain [llength [chain_of $pin]]
        set last [tcl::mathfunc::max {*}$values]
        if {[matches_any [$driver getName] $cts_group_muxes]} { set chain 0 }
        set high [expr {max($high, $last - $chain * $cts_delay_step)}]
        dict set items $name [list $pin [tcl::mathfunc::min {*}$values] $last $chain [llength $iterms]]
    }
    set low [expr {$high - $eco_clock_window}]
    puts [format "ECO clock: clk and clk_l2 %s, window %.1f to %.1f ps" [spread $window] $low $high]

    set outside 0
    dict for {name item} $items {
        lassign $item pin first last chain count
        if {$first >= $low && $last <= $high} continue
        incr outside
        if {$last > $high} {
            set taken 0
            set wanted [expr {int(ceil(($last - $high) / $cts_delay_step))}]
            while {$taken < $wanted && [remove_chain_buffer $pin]} { incr taken }
            dict incr edits removed $taken
            set note "$taken of $chain chain buffers removed"
        } else {
            set added [expr {int(ceil(($low - $first) / $cts_delay_step))}]
            while {$added > 1 && $last + $added * $cts_delay_step > $high} { incr added -1 }
            insert_chain $pin $added
            dict incr edits added $added
            set note "$added delay buffers"
        }
        puts [format "ECO clock leaf %s: %d pins, %.1f to %.1f ps, %s" $name $count $first $last $note]
    }
    puts "ECO clock: [dict size $leaves] leaves, $outside outside the window"
}

# GROUP TREES
# Every tree under a group mux comes to the latest tree's mean in shift, less what the latest group's insertion
# stands over its limit, through the chain at its mux input from the test clock divider.
if {$mode eq "shift"} {
    set latencies [register_latencies {shift_clk0 0 shift_clk1 2500 shift_clk2 5000 shift_clk3 7500}]
    set trees [dict create]
    dict for {iterm latency} $latencies {
        set mux [root_mux $iterm]
        if {$mux eq ""} { error "[[$iterm getInst] getName] is on no group clock mux" }
        dict lappend trees [$mux getName] $iterm
    }
    set means [dict create]
    set target 0.0
    set late 0.0
    dict for {root iterms} $trees {
        set values [lmap iterm $iterms { dict get $latencies $iterm }]
        dict set means $root [mean $values]
        set target [expr {max($target, [mean $values])}]
        set late [expr {max($late, [tcl::mathfunc::max {*}$values] - [mean $values])}]
        puts [format "ECO clock tree %s on %s: %d pins, %s" $root [dict get $::sink_clocks [lindex $iterms 0]] \
            [llength $iterms] [spread $values]]
    }
    set target [expr {min($target, $eco_group_insertion - $late)}]
    puts [format "ECO clock: group tree target mean %.1f ps" $target]
    dict for {root value} $means {
        set offset [expr {$target - $value}]
        if {abs($offset) <= $cts_root_tolerance} continue
        set pin [mux_input [$block findInst $root] $cts_group_clock_flops]
        set count [expr {int(round($offset / $cts_delay_step))}]
        if {$count > 0} {
            insert_chain $pin $count
            dict incr edits added $count
        } elseif {$count < 0} {
            set taken 0
            while {$taken < -$count && [remove_chain_buffer $pin]} { incr taken }
            dict incr edits removed $taken
            if {$taken < -$count} { dict incr edits unmet }
        } else {
            dict incr edits trimmed [trim_chain $pin $offset $cts_delay_step]
        }
        puts [format "ECO clock tree %s: %+.1f ps to the target" $root $offset]
    }
}
new_cells_kept
puts "ECO clock edits: $edits"
