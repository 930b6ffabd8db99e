source [file join [file dirname [info script]] settings.tcl]
set_thread_count $flow_threads
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir 2_2_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
# Until the flow reconnects flops by stagger group, every scan flop takes group 0's retimed enable, the net that
# the RTL already gives the clock gates' test pins.
set enable_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} { lappend enable_nets $net }
}
if {[llength $enable_nets] != 1} {
    error "clock gates' test pins are on [llength $enable_nets] nets, expected the one group 0 enable"
}
set scan_enable [lindex $enable_nets 0]
puts "SCAN enable net [$scan_enable getName]"

# SWAP
# DFFHQNxN becomes SDFHxN of the same threshold. Its scan input loops back from its own output until the chains
# are stitched, so shift holds every flop and no tie cell is needed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} { lappend kept "[$inst getName] ($master_name)" }
        continue
    }
    if {[scan_excluded [$inst getName]]} {
        lappend kept "[$inst getName] ($master_name, test clock generator)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "SCAN swapped $swapped flops to SDFH"
foreach line $kept { puts "SCAN not swapped: $line" }

# SUPPLIES
global_connect

write_db [file join $build_dir 2_3_scan.odb]
