read_db $::env(CHECK_SOURCE)
set db [ord::get_db]
# The flow's databases hold the SLVT masters; older ones get them here.
if {[$db findMaster DFFHQNx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]

# EVERY SECOND LOGIC CELL IN SLVT
set swapped 0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Clock tree cells are dont-touch and keep their masters.
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
    if {[incr count] % 2} continue
    if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> base]} continue
    set slvt [$db findMaster ${base}_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} { incr swapped }
}
puts "$swapped of $count cells swapped to SLVT"
write_db $::env(CHECK_ODB)
