# CLOCK BALANCE ON THE ROUTED DATABASE
# The tree stage balances on placement estimates. Routed and extracted, the clean run of adde99c read clk from
# 475.5 to 550.9 ps at SS and the group means in shift 32.9 ps apart, where the tree stage had read both within
# its tolerances. This step makes the tree stage's kind of edit on the extracted parasitics of the first route.
# In func mode a slow tree net is split by location, the trees of clk_l2 come to the mean of clk, and a leaf whose
# pins leave the window around the median of clk and clk_l2 takes delay buffers at its input or gives back buffers
# of its chain. In shift mode every group tree comes to one mean through the chain at its mux input from the test
# clock divider. A session makes one round of edits, since a changed net reads its pins alone until the next
# session's estimate.
source [file join $flow_root flow clock_edit.tcl]
source [file join $flow_root flow clock_split.tcl]
set units [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $cts_delay_master]
set trim_master [[ord::get_db] findMaster $cts_trim_master]
set added_count 0
set edits [dict create split 0 cloned 0 added 0 removed 0 trimmed 0 late 0]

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

# A delay chain at the pin: buffers added for an offset of a whole buffer or more, buffers of its own chain taken
# back for a negative one, and a threshold trim below one buffer. Returns the move expected. A buffer at a mux
# input moved its tree by about 30 ps on a trial, so offsets are not rounded up to a buffer.
proc move_pin {pin offset} {
    set count [expr {int($offset / $::cts_delay_step)}]
    if {$count > 0} {
        insert_chain $pin $count
        dict incr ::edits added $count
        return [expr {$count * $::cts_delay_step}]
    }
    if {$count < 0} {
        set taken 0
        while {$taken < -$count && [remove_chain_buffer $pin]} { incr taken }
        dict incr ::edits removed $taken
        return [expr {-$taken * $::cts_delay_step}]
    }
    set done [trim_chain $pin $offset $::cts_delay_step]
    dict incr ::edits trimmed $done
    return [expr {$done ? $offset : 0.0}]
}

# The tree stage marks its cells dont_touch, which the database also holds against edits. The marks come off for
# the step and go back on every tree cell that is left, the new ones included, once global_connect has tied their
# supplies (it leaves a dont_touch cell's supply pins unconnected: 290 of them in the run of d759528).
set kept_names [dict create]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    dict set kept_names [$inst getName] 1
    $inst setDoNotTouch 0
}

proc keep_tree_cells {} {
    foreach name [dict keys $::kept_names] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
    }
    foreach inst [$::block getInsts] {
        if {[matches_any [$inst getName] {clock_delay_* clock_leaf_*}]} { $inst setDoNotTouch 1 }
    }
}

# SLOW TREE NETS
# The tree stage clones a spread leaf's buffer by location, and the clones hang on the net that fed the buffer.
# Behind the store queue entries' clock gates such a net drives up to 20 clones across 50 x 70 um. On the first
# route of 9677054 its far loads read 77 ps of wire delay and 235 ps of slew at SS, which made their flops the
# latest of clk by 40 ps. A tree net that drives several leaf buffers and shows more than the leaf slew limit at
# one of them is split by location in the same way, one clone of its buffer a part. Only the nets just above the
# leaves are split: on a trial that split any slow net, each round moved the load one level up and split it again.
# Only a buffer fed by a buffer is cloned: cloned behind a clock gate (ICGx1), the parts of two entries came 250 ps
# late on a trial. Every figure of the session is read before the first edit.
# Whether a buffer drives register clock pins, directly or through delay chains of their own, at either end. The
# tree builder's dummy loads (clkload*) count as registers.
proc drives_registers {inst} {
    while {[string match clock_delay_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} { return 0 }
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { set inst [$iterm getInst] } }
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [matches_any [$master getName] $::scan_flop_masters]} { return 1 }
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [matches_any [$master getName] $::scan_flop_masters]} { return 1 }
        if {[string match clkload* [$load getName]]} { return 1 }
        if {[string match clock_delay_* [$load getName]] && [drives_registers $load]} { return 1 }
    }
    return 0
}

set split_drivers [dict create]
if {$mode eq "func"} {
    set latencies [register_latencies {clk 0 clk_l2 0}]
    set slow {}
    foreach inst [$block getInsts] {
        if {![dict exists $kept_names [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set feed [[$inst findITerm A] getNet]
        set net [[$inst findITerm Y] getNet]
        if {$feed eq "NULL" || $net eq "NULL"} continue
        set feed [$feed getFirstOutput]
        if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} continue
        set loads {}
        set leaves 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            incr leaves [drives_registers [$iterm getInst]]
        }
        if {[llength $loads] < $eco_clock_split_loads || $leaves < [llength $loads]} continue
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew > $cts_leaf_slew} { lappend slow [list $inst $loads $slew] }
    }
    foreach item $slow {
        lassign $item inst loads slew
        set net [[$inst findITerm Y] getNet]
        set parts [split_by_location $loads $cts_leaf_split_span]
        if {[llength $parts] < 2} continue
        dict incr edits cloned [clone_by_parts $inst $parts]
        dict incr edits split
        dict set split_drivers [$inst getName] 1
        puts [format "ECO clock net %s: %d loads, %.1f ps of slew, %d parts" [$net getName] [llength $loads] $slew \
            [llength $parts]]
    }
    foreach inst [$block getInsts] {
        if {[string match clock_leaf_* [$inst getName]] && ![dict exists $kept_names [$inst getName]]} {
            dict set split_drivers [$inst getName] 1
        }
    }
}

# Whether a split driver stands on the way from the pin up to its group mux
proc below_split {iterm} {
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[dict exists $::split_drivers [$inst getName]]} { return 1 }
        if {[matches_any [$inst getName] $::cts_group_muxes]} { return 0 }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    }
}

# FUNCTIONAL TREES
# Every tree of clk_l2 comes to the mean of clk, plus eco_clock_l2_offset, through the chain at its mux input from
# the clock pin, and its leaves are then judged with the move that this should give.
if {$mode eq "func"} {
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
        puts [format "ECO clock tree %s on %s: %d pins, %s" $root $clock [llength $iterms] \
            [spread [lmap iterm $iterms { dict get $latencies $iterm }]]]
        if {$clock ne "clk_l2"} continue
        set offset [expr {$target + $eco_clock_l2_offset - [mean_of $latencies $iterms]}]
        if {abs($offset) <= $cts_root_tolerance} continue
        set moved [move_pin [mux_input [$block findInst $root] clk_l2] $offset]
        foreach iterm $iterms { dict set latencies $iterm [expr {[dict get $latencies $iterm] + $moved}] }
        puts [format "ECO clock tree %s: %+.1f ps to its target, %+.1f ps expected" $root $offset $moved]
    }
}

# LEAVES
# A leaf below the split nets waits for the next round. A late leaf with no chain to give back is left and
# reported.
if {$mode eq "func"} {
    set leaves [dict create]
    set window {}
    dict for {iterm latency} $latencies {
        if {[[[$iterm getInst] getMaster] getName] in $cts_skewed_macros} continue
        dict lappend leaves [[$iterm getNet] getName] $iterm
        lappend window $latency
    }
    set low [expr {[median $window] - $eco_clock_window / 2.0}]
    set high [expr {[median $window] + $eco_clock_window / 2.0}]
    puts [format "ECO clock: clk and clk_l2 %s, window %.1f to %.1f ps" [spread $window] $low $high]

    set outside 0
    set waiting 0
    dict for {name iterms} $leaves {
        set values [lmap iterm $iterms { dict get $latencies $iterm }]
        set first [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        if {$first >= $low && $last <= $high} continue
        incr outside
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set pin [$net getFirstOutput]
        if {[string match BUF* [[$driver getMaster] getName]]} { set pin [$driver findITerm A] }
        if {[below_split $pin]} {
            incr waiting
            continue
        }
        if {$last > $high} {
            set moved [move_pin $pin [expr {-$cts_delay_step * ceil(($last - $high) / $cts_delay_step)}]]
            if {$moved == 0.0} { dict incr edits late }
        } else {
            set count [expr {int(ceil(($low - $first) / $cts_delay_step))}]
            while {$count > 1 && $last + $count * $cts_delay_step > $high} { incr count -1 }
            set moved [move_pin $pin [expr {$count * $cts_delay_step}]]
        }
        puts [format "ECO clock leaf %s: %d pins, %.1f to %.1f ps, %+.1f ps expected" $name [llength $iterms] \
            $first $last $moved]
    }
    puts "ECO clock: [dict size $leaves] leaves, $outside outside the window, $waiting of them below split nets"
}

# GROUP TREES
# Every tree under a group mux comes to the latest tree's mean in shift through the chain at its mux input from the
# test clock divider. A group's latest pin is a leaf's, which the func rounds have placed.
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
    dict for {root iterms} $trees {
        set values [lmap iterm $iterms { dict get $latencies $iterm }]
        dict set means $root [mean $values]
        set target [expr {max($target, [mean $values])}]
        puts [format "ECO clock tree %s on %s: %d pins, %s" $root [dict get $sink_clocks [lindex $iterms 0]] \
            [llength $iterms] [spread $values]]
    }
    puts [format "ECO clock: group tree target mean %.1f ps" $target]
    dict for {root value} $means {
        set offset [expr {$target - $value}]
        if {abs($offset) <= $cts_root_tolerance} continue
        set moved [move_pin [mux_input [$block findInst $root] $cts_group_clock_flops] $offset]
        puts [format "ECO clock tree %s: %+.1f ps to the target, %+.1f ps expected" $root $offset $moved]
    }
}
puts "ECO clock edits: $edits"
