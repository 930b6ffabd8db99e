source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(FLOW_CHECK_ODB)
# A floorplan has no placed cells, power grid, M7 reservation or scan flops yet.
set placed [expr {![info exists ::env(FLOW_CHECK_STAGE)] || $::env(FLOW_CHECK_STAGE) ne "floorplan"}]
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# TARGETS OF THE SPECIFICATION
# Held here apart from flow/settings.tcl, so that a changed setting fails instead of moving the target.
set target_aspect 1.6
set target_utilization 0.50
set target_top_layer M7
set target_m7_reserved_every 3

proc result {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {value} { return [expr {double($value) / $::dbu}] }
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

# FLOW SETTINGS
set setting_faults {}
if {$core_aspect != $target_aspect} { lappend setting_faults "core_aspect $core_aspect" }
if {$core_utilization != $target_utilization} { lappend setting_faults "core_utilization $core_utilization" }
if {[lindex [split $signal_layers -] 1] ne $target_top_layer} { lappend setting_faults "signal_layers $signal_layers" }
if {[lindex [split $clock_layers -] 1] ne $target_top_layer} { lappend setting_faults "clock_layers $clock_layers" }
if {$m7_reserved_every != $target_m7_reserved_every} { lappend setting_faults "m7_reserved_every $m7_reserved_every" }
result settings [expr {![llength $setting_faults]}] "[join $setting_faults {, }]"

# OUTLINE AND UTILIZATION
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $core cx0 cy0 cx1 cy1
set width [um [expr {$cx1 - $cx0}]]
set height [um [expr {$cy1 - $cy0}]]
set aspect [expr {$height / $width}]
result aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "core %.2f x %.2f um, height/width %.3f" $width $height $aspect]

set cell_area 0.0
set macros {}
set cells {}
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        lappend cells $inst
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]] && ![scan_excluded [$inst getName]]} {
        dict lappend flops [$master getName] [$inst getName]
    }
}
set utilization [expr {$cell_area / ($width * $height)}]
result utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $place_max_utilization / 100.0}] \
    [format "%.1f%% of the core (cells, taps, macros)" [expr {100 * $utilization}]]

# MACROS
set data [dict create]
set tags [dict create]
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_data_w(\d)_h(\d)} $name -> way half]} {
        dict set data $way,$half $inst
    } elseif {[regexp {u_tag_p(\d)_k(\d)} $name -> pipe pair]} {
        dict set tags $pipe,$pair $inst
    } else {
        lappend wrong "$name unknown"
    }
    # R0 and MX keep the pin edge (x = 0 of the master) to the west.
    if {[$inst getOrient] ni {R0 MX}} { lappend wrong "$name faces [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$name is [$inst getPlacementStatus]" }
    set box [box_of [$inst getBBox]]
    if {[lindex $box 0] < $cx0 || [lindex $box 1] < $cy0 || [lindex $box 2] > $cx1 || [lindex $box 3] > $cy1} {
        lappend wrong "$name leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} { lappend wrong "$name overlaps [$other getName]" }
    }
}
result macros_legal [expr {[dict size $data] == 8 && [dict size $tags] == 4 && ![llength $wrong]}] \
    "[dict size $data] data, [dict size $tags] tag; [join [lrange $wrong 0 3] {; }]"

set order {}
if {[dict size $data] == 8 && [dict size $tags] == 4} {
    set x_of [dict create]
    foreach half {0 1} {
        set xs [lsort -unique [lmap way {0 1 2 3} { [[dict get $data $way,$half] getBBox] xMin }]]
        if {[llength $xs] != 1} { lappend order "half $half is not one column" }
        dict set x_of $half [lindex $xs 0]
        foreach way {1 2 3} {
            if {[[[dict get $data $way,$half] getBBox] yMax] > [[[dict get $data [expr {$way - 1}],$half] getBBox] yMin]} {
                lappend order "way $way of half $half is not south of way [expr {$way - 1}]"
            }
        }
    }
    set even_right [[[dict get $data 0,0] getBBox] xMax]
    set channel [um [expr {[dict get $x_of 1] - $even_right}]]
    if {$channel < $macro_row_min + 2 * $macro_halo} { lappend order [format "channel %.2f um" $channel] }
    set middle [expr {($cy0 + $cy1) / 2}]
    dict for {key inst} $tags {
        lassign [split $key ,] pipe pair
        set box [$inst getBBox]
        if {[$box xMax] >= [dict get $x_of 0]} { lappend order "[$inst getName] is not west of the columns" }
        if {($pipe == 0) != ([$box yMin] >= $middle)} { lappend order "[$inst getName] is not in pipe $pipe's half" }
    }
    result macro_plan [expr {![llength $order]}] [format "column channel %.2f um; %s" $channel [join $order {; }]]
} else {
    result macro_plan 0 "macros missing"
}

# KEEP-OUTS AND ROWS
set inside {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [box_of [$inst getBBox]]
    foreach macro $macros {
        if {[overlaps $box [grow [box_of [$macro getBBox]] $halo]]} { lappend inside [$inst getName] }
    }
}
result keep_outs [expr {![llength $inside]}] "[llength $inside] cells within $macro_halo um of a macro [lrange $inside 0 2]"
set short {}
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[um [expr {[lindex $box 2] - [lindex $box 0]}]] < $macro_row_min} { lappend short [$row getName] }
    foreach macro $macros {
        if {[overlaps $box [grow [box_of [$macro getBBox]] [expr {$halo - 1}]]]} { lappend short "[$row getName] in a keep-out" }
    }
}
result rows [expr {![llength $short]}] "[llength [$block getRows]] rows, [llength $short] short or inside a keep-out"

set unplaced [llength [lmap inst $cells { if {[$inst getPlacementStatus] eq "NONE"} { set inst } else continue }]]
result placed [expr {$unplaced == 0 || !$placed}] "$unplaced of [llength $cells] cells unplaced"

# PINS
set sides {west {iss_* res_* cmt_* tlb_* clk rst_n} east {l2_* clk_l2}
           south {psel penable pwrite paddr* pwdata* prdata* pready pslverr presetn pclk test_clk scan_* test_mode}}
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> base
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $base]} { set want $side } }
    }
    foreach bpin [$bterm getBPins] {
        set box [box_of [$bpin getBBox]]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} { lappend high $name }
        set edge [expr {[lindex $box 0] == [lindex $die 0] ? "west" : [lindex $box 2] == [lindex $die 2] ? "east" :
                        [lindex $box 1] == [lindex $die 1] ? "south" : [lindex $box 3] == [lindex $die 3] ? "north" : "inside"}]
        if {$edge ne $want} { lappend misplaced "$name on $edge" }
    }
}
result pin_sides [expr {![llength $misplaced] && ![llength $high]}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 3], [llength $high] above M7"
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]
set offset [um [expr {$clock_y - ([lindex $die 1] + [lindex $die 3]) / 2}]]
result clock_pin [expr {abs($offset) < 2.0}] [format "clk %.2f um from mid height" $offset]

# ROUTING LAYERS
# Signal layers stop at M7, and every third M7 track is blocked over the whole die, with no supply strap on it.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set step [expr {3 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [lindex $die 1] || [$box yMax] < [lindex $die 3]} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - [lindex $tracks 0]) % $step == 0} { lappend reserved $centre }
}
set expected [expr {([lindex $die 2] - [lindex $tracks 0] + $step - 1) / $step}]
set straps 0
set on_reserved 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            incr straps
            set first [expr {([$box xMin] - [lindex $tracks 0] + $step - 1) / $step}]
            set last [expr {([$box xMax] - [lindex $tracks 0]) / $step}]
            set width [$m7 getWidth]
            for {set k $first} {$k <= $last} {incr k} {
                set x [expr {[lindex $tracks 0] + $k * $step}]
                if {$x + $width / 2 > [$box xMin] && $x - $width / 2 < [$box xMax]} { incr on_reserved }
            }
        }
    }
}
result m7_reservation [expr {!$placed || [llength [lsort -unique $reserved]] >= $expected && $on_reserved == 0 && [lindex [split $signal_layers -] 1] eq $target_top_layer}] \
    "[llength [lsort -unique $reserved]] of $expected tracks blocked, $straps M7 straps, $on_reserved on a reserved track, signal layers $signal_layers"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$placed && ($net eq "NULL" || [$net getName] ne $want)} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
set fed {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set pins [expr {$bterm eq "NULL" ? 0 : [llength [$bterm getBPins]]}]
    lappend fed "$name $pins bump pins"
    if {$pins == 0 && $placed} { lappend floating "$name has no bump pin" }
}
result supplies [expr {![llength $floating]}] "[llength $floating] supply pins off their net [lrange $floating 0 2]; [join $fed {, }]"

# SCAN FLOPS
set plain {}
set scan 0
dict for {master names} $flops {
    if {[string match SDFH* $master]} { incr scan [llength $names]; continue }
    if {[string match DFFASRHQN* $master]} continue
    if {$placed} { lappend plain "[llength $names] $master" }
}
result scan_flops [expr {($scan > 0 || !$placed) && ![llength $plain]}] "$scan SDFH, not swapped: [join $plain {, }]"

puts "$failures failed"
if {$failures} { exit 1 }
