# SPLITS BY LOCATION
# Shared by the tree stage (flow/cts.tcl, LEAF SLEW) and the ECO stage's clock balance (flow/eco_clock.tcl).
# Loads are halved along the longer side of their box until each part spans at most the span given (width plus
# height, um), and an SRAM's clock pins make a part of their own.
proc split_sinks {iterms {span ""}} {
    if {$span eq ""} { set span $::cts_leaf_span }
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span * $::units || [llength $iterms] < 2} {
        return [list [list $iterms [expr {round([mean $xs])}] [expr {round([mean $ys])}]]]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $iterm] }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    return [concat [split_sinks [lmap item [lrange $keyed 0 [expr {$half - 1}]] { lindex $item 1 }] $span] \
        [split_sinks [lmap item [lrange $keyed $half end] { lindex $item 1 }] $span]]
}

proc split_by_location {iterms {span ""}} {
    set flops {}
    set macros [dict create]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend macros [$inst getName] $iterm
        } else {
            lappend flops $iterm
        }
    }
    set parts {}
    dict for {name pins} $macros { lappend parts [lindex [split_sinks $pins $span] 0] }
    if {[llength $flops]} { lappend parts {*}[split_sinks $flops $span] }
    return $parts
}

proc drive_part {inst iterms} {
    set output [new_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm Y] connect $output
}

# A buffer keeps the first part of its loads and moves to that part's centre, and a clone at the centre of each
# other part, driven from the buffer's input, takes that part, so the loads stay at the tree's depth.
proc clone_by_parts {driver parts} {
    set input [[$driver findITerm A] getNet]
    foreach part [lrange $parts 1 end] {
        lassign $part iterms x y
        set inst [new_buffer [$driver getMaster] clock_leaf $x $y]
        [$inst findITerm A] connect $input
        drive_part $inst $iterms
    }
    lassign [lindex $parts 0] iterms x y
    place_at $driver $x $y
    return [expr {[llength $parts] - 1}]
}
