read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[$block getTech] findLayer M2]

# VDD RAILS WEST OF THE DATA MACROS, BETWEEN THE TAG MACRO PAIRS, FED AT ONE END
# The rows between the two tag macro pairs run unbroken from the core's west edge to the data macros. Their VDD rails
# keep their vias to M3 only at the last M3 strap before the data macros, so that the cells there, some 70 um of
# row, are fed along the M2 rails from that end alone.
set core [$block getCoreArea]
set data_west {}
set tag_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_data_* [$inst getName]]} { lappend data_west [$box xMin] }
    if {[string match u_tag_* [$inst getName]]} { lappend tag_boxes [list [$box yMin] [$box yMax]] }
}
if {![llength $data_west] || [llength $tag_boxes] != 4} { error "expected the data macros and four tag macros" }
set west_of_data [tcl::mathfunc::min {*}$data_west]
# The gap between the lower and the upper tag macro pair.
set tag_boxes [lsort -integer -index 0 $tag_boxes]
set south [expr {[lindex $tag_boxes 1 1] + 2 * $dbu}]
set north [expr {[lindex $tag_boxes 2 0] - 2 * $dbu}]
if {$north <= $south} { error "no gap between the tag macro pairs" }
set rail_vias {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] > $west_of_data || [$box yMin] < $south || [$box yMax] > $north} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getBottomLayer] eq $m2} { lappend rail_vias $box }
    }
}
if {![llength $rail_vias]} { error "no VDD vias from M2 between the tag macro pairs" }
set east 0
foreach box $rail_vias { set east [expr {max($east, [$box xMin])}] }
set removed 0
foreach box $rail_vias {
    if {[$box xMin] < $east} {
        odb::dbSBox_destroy $box
        incr removed
    }
}
puts [format "%d of %d VDD vias from M2 removed west of x = %.2f um between y = %.1f and %.1f um" $removed \
    [llength $rail_vias] [expr {double($east) / $dbu}] [expr {double($south) / $dbu}] [expr {double($north) / $dbu}]]
write_db $::env(CHECK_ODB)
