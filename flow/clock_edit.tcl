# TREE CELLS AND NETS
proc centre {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }

proc matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Names run on from added_count past any that the database already holds.
proc new_buffer {master prefix x y} {
    global block added_count
    while {[$block findInst ${prefix}_[incr added_count]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $master ${prefix}_$added_count]
    place_at $inst $x $y
    return $inst
}

proc new_net {} {
    global block added_count
    while {[$block findNet clock_tree_net_[incr added_count]] ne "NULL"} {}
    return [odb::dbNet_create $block clock_tree_net_$added_count]
}

# The group clock mux whose tree holds the pin, found through buffers and clock gates
proc root_mux {iterm} {
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[matches_any [$inst getName] $::cts_group_muxes]} { return $inst }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
                set iterm $input
            }
        }
        if {$iterm eq ""} { return "" }
    }
}

# The mux input whose net comes, through buffers and inverters, from the pin or the flop given
proc mux_input {inst source} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {[$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {![matches_any [[$driver getMaster] getName] {BUF* INV*}]} break
            set net [[$driver findITerm A] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $source] >= 0} {
            return $iterm
        }
        if {$driver ne "NULL" && [string match $source [[$driver getInst] getName]]} { return $iterm }
    }
    error "[$inst getName] has no input from $source"
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc median {values} { return [lindex [lsort -real $values] [expr {[llength $values] / 2}]] }

proc mean_of {latencies iterms} {
    return [mean [lmap iterm $iterms { if {![dict exists $latencies $iterm]} continue; dict get $latencies $iterm }]]
}

# DELAY CHAINS
# A chain of delay buffers goes behind a driver or in front of a load, and every other pin keeps its net.
proc insert_chain {iterm count {master ""}} {
    if {$master eq ""} { set master $::delay_master }
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {[[[$iterm getInst] getMaster] isBlock]} { lassign [centre [$iterm getBBox]] x y }
    set net [$iterm getNet]
    set spliced [new_net]
    $iterm disconnect
    $iterm connect $spliced
    lassign [expr {[$iterm isOutputSignal] ? [list $spliced $net] : [list $net $spliced]}] previous last
    for {set k 0} {$k < $count} {incr k} {
        set inst [new_buffer $master clock_delay $x $y]
        [$inst findITerm A] connect $previous
        set previous [expr {$k == $count - 1 ? $last : [new_net]}]
        [$inst findITerm Y] connect $previous
    }
}

# The delay buffer next to the pin in a chain of the pin's own, or ""
proc chain_neighbour {iterm} {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        set loads [lmap other [$net getITerms] { if {[$other isOutputSignal]} continue; set other }]
        if {[llength $loads] != 1} { return "" }
        set inst [[lindex $loads 0] getInst]
    } else {
        if {[llength [$net getITerms]] != 2 || [$net getFirstOutput] eq "NULL"} { return "" }
        set inst [[$net getFirstOutput] getInst]
    }
    if {![string match clock_delay_* [$inst getName]]} { return "" }
    if {[$inst getMaster] ni [list $::delay_master $::trim_master]} { return "" }
    return $inst
}

proc chain_of {iterm} {
    set chain {}
    set pin $iterm
    while {[set inst [chain_neighbour $pin]] ne ""} {
        lappend chain $inst
        set pin [$inst findITerm [expr {[$iterm isOutputSignal] ? "Y" : "A"}]]
    }
    return $chain
}

proc remove_chain_buffer {iterm} {
    set inst [chain_neighbour $iterm]
    if {$inst eq ""} { return 0 }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    lassign [expr {[$iterm isOutputSignal] ? [list $input $output] : [list $output $input]}] spliced kept
    $iterm disconnect
    odb::dbInst_destroy $inst
    $iterm connect $kept
    odb::dbNet_destroy $spliced
    return 1
}

# Offsets under half a delay buffer are trimmed by the threshold of the chain's buffers, cts_trim_step a buffer.
# A set that is over with no slow buffer left gives back one buffer and slows the rest, if its chain is long enough.
proc trim_chain {iterm offset step} {
    set chain [chain_of $iterm]
    set swaps [expr {int(round($offset / $::cts_trim_step))}]
    set removed 0
    if {$swaps < 0 && [lsearch -exact [lmap inst $chain { $inst getMaster }] $::trim_master] < 0} {
        set swaps [expr {int(round(($offset + $step) / $::cts_trim_step))}]
        if {![llength $chain] || [llength $chain] - 1 < $swaps} { return 0 }
        set removed [remove_chain_buffer $iterm]
        set chain [chain_of $iterm]
    }
    set masters [list $::delay_master $::trim_master]
    lassign [expr {$swaps > 0 ? $masters : [lreverse $masters]}] from to
    set done 0
    foreach inst $chain {
        if {$done >= abs($swaps)} break
        if {[$inst getMaster] ne $from} continue
        $inst swapMaster $to
        incr done
    }
    return [expr {$done + $removed}]
}
