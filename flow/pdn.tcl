source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir 2_1_floorplan.odb]
source [file join $flow_root flow parasitics.tcl]
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# M1 and M2 follow the rails. M5 and M6 run over the cells and across the SRAMs, whose supply pins are M4 bars.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are one track wide and stand on the two free tracks between reserved ones: VDD on the first, VSS on
# the second. A stripe's offset is its centre line from the core edge, so it is taken from the track grid.
set m7 [[$block getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set track_x [expr {[lindex [[$block findTrackGrid $m7] getGridX] 0] / double($dbu)}]
set track_pitch 0.064
set first [expr {int(ceil(($core_x0 - $track_x) / (3 * $track_pitch))) * 3 + 1}]
set m7_offset [expr {$track_x + $first * $track_pitch - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_strap_pitch -offset $m7_offset

# BUMP FEED
# M8 straps cross the block. M9 straps stand only under the bump pads of their own rail, three to a pad.
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset 1.0
foreach {net origin} [list VDD $vdd_bump_origin VSS $vss_bump_origin] {
    foreach shift [list -$m9_strap_pitch 0 $m9_strap_pitch] {
        set centre [expr {[lindex $origin 0] + $shift - $core_x0}]
        set offset [expr {$centre - floor($centre / $bump_pitch) * $bump_pitch}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_strap_width -pitch $bump_pitch -offset $offset
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ROUTING RESERVATION
# Every third M7 track over the whole block is blocked for the core buses that cross it from north to south. The
# blockages come after pdngen, which keeps its straps further from an obstruction than the 32 nm that M7 needs.
set tracks [[$block findTrackGrid $m7] getGridX]
set step [expr {$m7_reserved_every * ([lindex $tracks 1] - [lindex $tracks 0])}]
set half_width [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set x [lindex $tracks 0]} {$x < [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "PDN $reserved M7 tracks reserved"

# BUMP PINS
# Each rail gets a pin on its M9 straps wherever a pad of that rail lies over them, so the grid is fed where the
# bumps are and nowhere else.
set m9 [[$block getTech] findLayer M9]
set pad_half [expr {round($bump_pad / 2.0 * $dbu)}]
set pitch [expr {round($bump_pitch * $dbu)}]
foreach {name origin} [list VDD $vdd_bump_origin VSS $vss_bump_origin] {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set pads 0
    for {set x [expr {round([lindex $origin 0] * $dbu)}]} {$x - $pad_half < [$die xMax]} {incr x $pitch} {
        for {set y [expr {round([lindex $origin 1] * $dbu)}]} {$y - $pad_half < [$die yMax]} {incr y $pitch} {
            set px0 [expr {max($x - $pad_half, [$die xMin])}]
            set px1 [expr {min($x + $pad_half, [$die xMax])}]
            set py0 [expr {max($y - $pad_half, [$die yMin])}]
            set py1 [expr {min($y + $pad_half, [$die yMax])}]
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] ne $m9} continue
                    set x0 [expr {max([$box xMin], $px0)}]
                    set x1 [expr {min([$box xMax], $px1)}]
                    set y0 [expr {max([$box yMin], $py0)}]
                    set y1 [expr {min([$box yMax], $py1)}]
                    if {$x1 - $x0 < [$box getDX] || $y1 <= $y0} continue
                    set bpin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $bpin $m9 $x0 $y0 $x1 $y1
                    $bpin setPlacementStatus FIRM
                    incr pads
                }
            }
        }
    }
    puts "PDN $name fed at $pads strap pieces under its bumps"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 2_2_pdn.odb]
