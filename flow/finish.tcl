source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
read_db [file join $build_dir $::env(FLOW_FINISH_INPUT)]

# POWER GRID ENDS
# Where an M8 strap ends together with the M7 strap under it, at the north and south core edges, the M7 to M8 via
# at the end lacks its M7 line-end enclosure (V7.M7.EN.1). Those end vias go, and each M7 strap keeps its other
# M8 connections.
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set end_vias 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m7} { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
        }
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            if {[$via getBottomLayer] ne $m7 || [$via getTopLayer] ne $m8} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach strap $straps {
                lassign $strap x0 x1 y0 y1
                if {$x < $x0 || $x > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
                if {[$box yMax] >= $y1 || [$box yMin] <= $y0} {
                    odb::dbSBox_destroy $box
                    incr end_vias
                }
                break
            }
        }
    }
}
puts "FINISH $end_vias M7 to M8 vias removed at strap ends"

# FILL
filler_placement $fill_masters
check_placement
global_connect

write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]

# NETLIST
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only [file join $build_dir 6_final.v]

# GDS
# A fakeregfile has no layout in the kit, as no fakeram has, so both SRAMs stay empty cells in the GDS.
set cell_gds [lmap vt $vt_list { file join $platform_dir gds asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds }]
exec $::env(PYTHON_EXE) [file join $flow_root scripts stream_gds.py] \
    --def [file join $build_dir 6_final.def] --top $design_top \
    --tech [file join $platform_dir KLayout asap7.lyt] \
    --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds --allow-empty {fake.*} \
    --out [file join $build_dir 6_final.gds] >@ stdout 2>@ stderr
