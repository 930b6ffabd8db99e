source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads

# SLEW BUFFERS
# A pin that the swap step leaves over its slew limit hangs on a long wire whose driver has no stronger or faster
# version (in the run of 6310193 an AO221x2 in SLVT drove 59 um to two loads, 326.9 ps at SS against 320). Each such
# net gets a buffer beside its driver for all its loads. Every other cell is locked while the buffers are legalized,
# and only the nets at the buffers are routed again, so every other wire and its parasitics stay as they are.
set input 5_4_swap.odb
set output 5_5_slew.odb
set slew_buffer BUFx6f_ASAP7_75t_L
set mode func
set flow_corners {SS}

source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir $input]
source [file join $flow_root flow parasitics.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints [file join $flow_root constraints lsu_$mode.sdc]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The SPEF comes from an extraction session of the ECO stage, which writes no database (flow/eco.tcl, EXTRACTION
# SESSION), since an extraction in this session would drop the routed nets' patch shapes from the database.
set spef [file join $build_dir eco_slew.spef]
set estimate [file join $build_dir eco_slew_estimate.spef]
set extract_log [file join $build_dir eco_slew_extract.log]
if {[catch {exec env FLOW_ECO_EXTRACT_ODB=[file join $build_dir $input] FLOW_ECO_EXTRACT_SPEF=$spef \
        FLOW_ECO_EXTRACT_ESTIMATE=$estimate [info nameofexecutable] -no_init -exit \
        [file join $flow_root flow eco.tcl] > $extract_log 2>@1} message]} {
    error "the extraction session of $input failed ($message), see $extract_log"
}
if {[file size $estimate]} { error "$input holds nets without wires" }
read_spef $spef

# PINS OVER THE LIMIT
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set nets {}
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {$net ni $nets} { lappend nets $net }
}
set before [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts "SLEW before: $before at SS, [llength $nets] nets with a pin over its slew limit: $nets"

set report [open [file join $build_dir eco_slew.txt] w]
if {![llength $nets]} {
    file copy -force [file join $build_dir $input] [file join $build_dir $output]
    puts $report "$mode mode at SS: no pin over its slew limit, database passed on unchanged"
    close $report
    exit
}

# BUFFERS
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
global_route -start_incremental
set buffers {}
foreach name $nets {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { error "$name is a clock net" }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "no single driver on $name" }
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer eco_slew_[lsearch $nets $name]
    insert_buffer -buffer_cell $slew_buffer -net $net -location [list $x $y] -buffer_name $buffer \
        -net_name ${buffer}_net
    puts "SLEW buffer ($slew_buffer) at $x $y on $name, driven by [get_full_name $driver]"
}
# The buffers' names are the tool's, so they are found as the cells added.
foreach inst [$block getInsts] {
    if {![dict exists $names_before [$inst getName]]} { lappend buffers $inst }
}
if {[llength $buffers] != [llength $nets]} { error "[llength $buffers] cells added for [llength $nets] nets" }
puts "SLEW added: [lmap inst $buffers { $inst getName }]"
detailed_placement -incremental
global_route -end_incremental -congestion_report_file [file join $build_dir eco_slew_congestion.rpt]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# ROUTE
# The buffers' nets lose their wires and keep their new guides. Every other net loses its guides and keeps its wires,
# which the router leaves in place. The router checks a kept wire against its net's non-default rule. Kept under
# their rule, the clock tree's wires met 685 markers against the M1 and M2 rails on the swapped database of 6310193,
# and routed again around the kept wires they met 1,289 by 80% of the first pass. The clock nets therefore keep their
# wires without their rule for the route and take it back after it.
set rerouted {}
foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $rerouted} continue
        lappend rerouted [$net getName]
    }
}
set rules {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $rerouted} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {![llength [$net getGuides]]} { error "[$net getName] has no guides" }
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "[$net getName] has no wires"
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    $net clearGuides
}
set clock_nets [expr {[llength $rules] / 2}]
puts "SLEW [llength $rerouted] nets of the buffers routed again ($rerouted),\
    $clock_nets clock nets kept without their rule"
set started [clock seconds]
set violations_report [file join $build_dir 5_5_slew_drc.rpt]
detailed_route -droute_end_iter $droute_end_iteration -output_drc $violations_report -verbose 1

# CLEAN-UP ROUTES
# A kept wire over a buffer's pin leaves a marker that the router cannot clear, since it does not move a kept net.
# The nets of the markers therefore take their guides back from the input database and are routed again, at most
# twice.
source [file join $flow_root flow route_again.tcl]
set cleanups 0
while {[count_markers $violations_report] > 0 && $cleanups < 2} {
    set names [marker_nets $violations_report]
    if {![llength $names]} break
    set copied [route_again $block $names [file join $build_dir $input]]
    incr cleanups
    puts "SLEW clean-up route $cleanups: [llength $names] nets of markers routed again, $copied with their guides back"
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $violations_report -verbose 1
}
set markers [count_markers $violations_report]
if {$markers} { error "the route of the buffers' nets left $markers router markers, see $violations_report" }
if {![design_is_routed]} { error "the route of the buffers' nets left nets unrouted" }
foreach {net rule} $rules { $net setNonDefaultRule $rule }

puts $report "$mode mode at SS, clocks propagated, extracted parasitics, routed database"
puts $report "before: $before, [llength $nets] nets with a pin over the slew limit ($nets)"
puts $report [format "buffers: %d %s beside the drivers, %d of their nets routed again, %d clock nets kept" \
    [llength $buffers] $slew_buffer [llength $rerouted] $clock_nets]
puts $report [format "route: %d clean-up routes, 0 router markers, %.1f min" $cleanups \
    [expr {([clock seconds] - $started) / 60.0}]]
puts $report "timing after the buffers: the views' sessions (flow/views.tcl) and sign-off"
close $report
write_db [file join $build_dir $output]
