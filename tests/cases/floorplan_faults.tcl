read_db $::env(FLOW_CHECK_SOURCE)
set block [ord::get_db_block]

# MACRO FACING EAST
foreach inst [$block getInsts] {
    if {[string match *u_data_w1_h1* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

# APB PIN ON THE NORTH EDGE
set bpin [lindex [[$block findBTerm psel] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 20000 [expr {[$die yMax] - 100}] 20024 [$die yMax]

# OPEN M7 TRACK
odb::dbObstruction_destroy [lindex [$block getObstructions] 5]

# CELL OFF ITS GROUND NET
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm disconnect; break }
        }
        break
    }
}

write_db $::env(FLOW_CHECK_ODB)
