read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# LOCKUP OUTPUTS CUT
# Every lockup latch loses its output net, so no scan link reaches the pclk flops.
set cut 0
foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    [$inst findITerm Q] disconnect
    incr cut
}
if {$cut == 0} { error "no lockup latch in $::env(CHECK_SOURCE)" }
write_db $::env(CHECK_ODB)
