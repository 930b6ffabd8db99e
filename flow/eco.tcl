source [file join [file dirname [info script]] settings.tcl]
source [file join $flow_root flow checks.tcl]
set_thread_count $flow_threads

# STEPS
# Every step is a session of its own with one mode, and with one corner in the test modes, whose shift clocks take
# the slow corner's latency at the fast one when both are loaded. Setup is repaired where SS is loaded.
#
# A repair session sees the nets that it changes itself with pin loads alone, since the resizer keeps no estimate
# source (PARASITICS). On the clean run of adde99c the func step ended at +3.6 ps of setup at SS and the next
# session read -8.5 ps on the same cells. A second func round therefore starts from the estimates of the first
# one's nets, and a last capture round at FF takes back the hold that its faster paths give up.
set eco_steps {
    clock_1       {clock  func    SS      5_2_route.odb        5_3_0_clock_1.odb}
    clock_2       {clock  func    SS      5_3_0_clock_1.odb    5_3_0_clock_2.odb}
    clock_3       {clock  func    SS      5_3_0_clock_2.odb    5_3_0_clock_3.odb}
    clock_shift   {clock  shift   SS      5_3_0_clock_3.odb    5_3_0_clock.odb}
    func          {repair func    {SS FF} 5_3_0_clock.odb      5_3_1_func.odb}
    capture_ff    {repair capture FF      5_3_1_func.odb       5_3_2_capture_ff.odb}
    capture_ss    {repair capture SS      5_3_2_capture_ff.odb 5_3_3_capture_ss.odb}
    shift_ff      {repair shift   FF      5_3_3_capture_ss.odb 5_3_4_shift_ff.odb}
    shift_ss      {repair shift   SS      5_3_4_shift_ff.odb   5_3_5_shift_ss.odb}
    func_again    {repair func    {SS FF} 5_3_5_shift_ss.odb   5_3_6_func.odb}
    capture_again {repair capture FF      5_3_6_func.odb       5_3_7_repair.odb}
    route         {route  -       -       5_3_7_repair.odb     5_3_eco.odb}
    swap          {swap   func    SS      5_3_eco.odb          5_4_swap.odb}
}
foreach {stage input} {before 5_2_route.odb check 5_3_7_repair.odb final 5_3_eco.odb swapped 5_4_swap.odb} {
    foreach mode {func capture shift} {
        foreach corner $route_corners {
            dict set eco_steps ${stage}_${mode}_[string tolower $corner] [list report $mode $corner $input -]
        }
    }
}
foreach {mode corner} {func FF capture SS capture FF shift SS shift FF} {
    dict set eco_steps guard_${mode}_[string tolower $corner] [list guard $mode $corner 5_3_eco.odb -]
}
# EXTRACTION SESSION
# extract_parasitics rewrites the wires of the database that it reads in its own order and drops the router's patch
# shapes (the RECT entries of a routed net). A database written after it keeps those nets' wires without their
# patches, and the router's first pass on it met about 1.5 million markers. A repair session therefore reads the
# SPEF of a session of this kind, which reads the same database, extracts, writes the SPEF and writes no database.
#
# The nets that an earlier step changed have no wires until the ECO route, so the extraction gives them pin loads
# alone. This session also writes a placement estimate of those nets alone, which the repair and report sessions
# read after the extracted SPEF. On the kept-wire trial of the clean run of 5e7adc6, a repair buffer's net read 4.4 fF
# with pin loads alone, 18.4 fF estimated and 40.8 fF once routed, and its path +236 ps, +109 ps and -25 ps. The
# estimate is not loaded in the repair session itself: with a placement estimate loaded there, repair_design and
# repair_timing estimated every net again, clock nets included, and read capture hold at FF 53 ps better than the
# extracted clocks gave.
if {[info exists ::env(FLOW_ECO_EXTRACT_SPEF)]} {
    read_db $::env(FLOW_ECO_EXTRACT_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(FLOW_ECO_EXTRACT_SPEF)

    set wireless [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set wireless [string map {\\ {}} [$net getName]] 1
    }
    set estimate $::env(FLOW_ECO_EXTRACT_ESTIMATE)
    set out [open $estimate w]
    if {[dict size $wireless]} {
        set flow_corners {SS}
        source [file join $flow_root flow libraries.tcl]
        source [file join $flow_root flow parasitics.tcl]
        set every_net ${estimate}.all
        estimate_parasitics -placement -spef_file $every_net
        set in [open $every_net r]
        set keep 1
        set kept 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*D_NET (\S+) } $line -> name]} {
                set keep [dict exists $wireless [string map {\\ {}} $name]]
                incr kept $keep
            }
            if {$keep} { puts $out $line }
            if {[string match {\*END*} $line]} { set keep 1 }
        }
        close $in
        file delete $every_net
        if {$kept != [dict size $wireless]} {
            error "the estimate holds $kept of [dict size $wireless] nets without wires"
        }
    }
    close $out
    puts "ECO [dict size $wireless] nets without wires estimated from placement"
    exit
}

set step $::env(FLOW_ECO_STEP)
if {![dict exists $eco_steps $step]} { error "unknown ECO step $step, expected one of [dict keys $eco_steps]" }
lassign [dict get $eco_steps $step] step_kind mode flow_corners input output

set eco_setup_margin 10                 ;# ps, the flow's extraction read func setup 9 ps better than sign-off's
# The routes after the repairs took 4.4 ps (every net again) and 5.8 ps (kept wires) of func hold at FF from the
# repairs' 5 ps, so the ECO stage repairs hold with more margin than the stages before it.
set eco_hold_margin 10                  ;# ps
# The route routes every net again from its guides. FLOW_ECO_KEEP_WIRES=1 keeps the wires of the nets that the
# repairs left alone instead (KEPT WIRES below): about 20 ps better func setup after the route, about 50 minutes
# longer, and not yet run inside a make run.
set eco_keep_wires 0
set eco_cleanup_routes 2                ;# clean-up routes at most, from the nets of the markers left
# Sign-off read the routed database of eba5685's run at the flow's own figure (func -22.3 ps at SS), so the swaps
# aim for the margin that sign-off is meant to see.
set eco_swap_margin 25                  ;# ps
# One OR3x1 swapped for setup in the run of c6fb839 took 11.5 ps of capture hold at FF, from +10.3 ps to -1.2 ps on
# a data macro's write data, and the swap session, in func mode, could not see it. A cell is therefore swapped only
# if every output pin keeps this much hold slack in every mode and corner (GUARD LISTS). On that run's routed
# database a 30 ps guard left an issue port path at -2.1 ps, since its cells also carry the port's hold; 15 ps gave
# +18.1 ps with every worst hold figure unchanged.
set eco_swap_hold_guard 15              ;# ps
set eco_slew_margin 10                  ;# percent
set eco_cap_margin 10                   ;# percent
# The clock balance is off unless FLOW_ECO_CLOCK=1: in the run of d759528 the nets that it changed were timed on
# placement estimates by the repairs and routed only after them, and the final report read func hold at FF -27.2 ps
# on 75 endpoints (runs/closure-passes.rst, Run of d759528). Off, its steps pass the database on unchanged.
set eco_clock_balance 0
if {[info exists ::env(FLOW_ECO_CLOCK)]} { set eco_clock_balance [expr {$::env(FLOW_ECO_CLOCK) eq "1"}] }
set eco_clock_window 40.0               ;# ps at SS around the median of clk and clk_l2, leaf pins
set eco_clock_split_loads 4             ;# buffers on a tree net at least, for a split by location
# Balanced to clk's mean at SS, the clk_l2 trees read 1.3 ps early at SS and 13.0 ps early at FF on a trial, so
# they aim half that difference late at SS.
set eco_clock_l2_offset 6.5             ;# ps at SS, clk_l2 mean after clk's
# Most paths that a test mode times against test_clk (2500 ps) are timed against clk (1111 ps) in func. Hold repair
# in the test modes keeps the difference as setup slack, so that its buffers leave func setup alone.
set eco_test_setup_margin 1389

source [file join $flow_root flow route_again.tcl]

# ROUTE
if {$step_kind eq "route"} {
    read_db [file join $build_dir $input]
    if {![grt::have_routes]} { error "$input holds no global routes" }
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # KEPT WIRES
    # The nets that the repair sessions changed lost their wires there and are routed from their updated guides. By
    # default every other signal and clock net is routed again from its guides too. With FLOW_ECO_KEEP_WIRES = 1 the
    # other nets keep their wires, patches included (EXTRACTION SESSION), and so their extracted parasitics: on the
    # clean run of 5e7adc6, routing every net again lost 54.9 ps of func setup at SS from the repairs, and keeping
    # the wires lost 33.2 ps from the SLVT repairs of the same database. That route left 55 markers, which one
    # clean-up route (CLEAN-UP ROUTES) took to none in another 77.6 minutes (runs/closure-passes.rst, Kept wires in
    # the ECO route).
    set keep_wires $eco_keep_wires
    if {[info exists ::env(FLOW_ECO_KEEP_WIRES)]} { set keep_wires [expr {$::env(FLOW_ECO_KEEP_WIRES) eq "1"}] }
    if {$keep_wires && $first_route_end_iteration < $droute_end_iteration} {
        error "kept wires need the whole first route (FLOW_FIRST_ROUTE_END_ITERATION=$droute_end_iteration)"
    }
    set rerouted 0
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            # A net with guides is routed again; a kept net loses its guides and keeps its wires as they are. A net
            # with a non-default rule (the clock tree's) is routed again: the router checks a kept wire against
            # the rule's spacing, and when those nets were kept, 230 of the 256 met markers (686 of 727 markers
            # after six passes, most against the rails on M1 and M2).
            if {$keep_wires && [$net getNonDefaultRule] eq "NULL"} {
                $net clearGuides
                continue
            }
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
        incr rerouted
    }
    if {[llength $unguided]} { error "[llength $unguided] nets have no guides: [lrange $unguided 0 9]" }
    puts "ECO $rerouted nets routed from their guides, other wires [expr {$keep_wires ? {kept} : {none}}]"

    set started [clock seconds]
    set violations_report [file join $build_dir 5_3_eco_drc.rpt]
    detailed_route -droute_end_iter $droute_end_iteration -output_drc $violations_report -verbose 1

    # CLEAN-UP ROUTES
    # With kept wires, a few markers stay between a kept wire and a net of the repairs (a new cell's pin under a
    # kept wire), since the router does not move the kept net. Routing every net again can leave a few too: the
    # run of d759528 ended its sixth pass with 4 (three M2 end-of-line keep-outs, one M3 spacing to VSS). Each
    # clean-up route takes the nets of the markers again, every one of them from its guides: a kept net takes its
    # guides back from the input database, the clock tree's nets are routed again with them, and every other net
    # keeps its wires. It runs only while markers are left, at most eco_cleanup_routes times.
    set cleanups 0
    while {[count_markers $violations_report] > 0 && $cleanups < $eco_cleanup_routes} {
        set names [marker_nets $violations_report]
        if {![llength $names]} break
        set copied [route_again $block $names [file join $build_dir $input]]
        incr cleanups
        puts "ECO clean-up route $cleanups: [llength $names] nets of markers routed again,\
            $copied of them with their guides back"
        detailed_route -droute_end_iter $droute_end_iteration -output_drc $violations_report -verbose 1
    }
    set markers 0
    set counts [dict create]
    set report [open $violations_report r]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
            incr markers
            dict incr counts $type
        }
    }
    close $report
    set routed [design_is_routed]

    set report [open [file join $build_dir eco_route.txt] w]
    puts $report [format "route: %d nets, %d router markers, %s, %d clean-up routes, %.1f min" $rerouted $markers \
        [expr {$routed ? "every net routed" : "some nets unrouted"}] $cleanups \
        [expr {([clock seconds] - $started) / 60.0}]]
    dict for {type count} $counts { puts $report "  $count $type" }
    close $report
    report_wire_length -detailed_route -summary
    if {!$routed} { error "the ECO route left nets unrouted" }

    write_db [file join $build_dir $output]
    exit
}

# SESSION
if {$step_kind eq "clock" && !$eco_clock_balance} {
    file copy -force [file join $build_dir $input] [file join $build_dir $output]
    file mtime [file join $build_dir $output] [clock seconds]
    set report [open [file join $build_dir eco_$step.txt] w]
    puts $report "$mode mode: clock balance off (FLOW_ECO_CLOCK=1 turns it on), database passed on unchanged"
    close $report
    exit
}
source [file join $flow_root flow libraries.tcl]
read_db [file join $build_dir $input]
source [file join $flow_root flow parasitics.tcl]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints [file join $flow_root constraints lsu_$mode.sdc]
set_propagated_clock [all_clocks]
# The repairs here may take SLVT.
set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# The repairs work on the extracted parasitics of every net with wires and on placement estimates of the nets that
# earlier steps changed (EXTRACTION SESSION), both from a session of their own.
set spef [file join $build_dir eco_$step.spef]
set estimate [file join $build_dir eco_${step}_estimate.spef]
set extract_log [file join $build_dir eco_${step}_extract.log]
if {[catch {exec env FLOW_ECO_EXTRACT_ODB=[file join $build_dir $input] FLOW_ECO_EXTRACT_SPEF=$spef \
        FLOW_ECO_EXTRACT_ESTIMATE=$estimate [info nameofexecutable] -no_init -exit [info script] > $extract_log 2>@1} \
        message]} {
    error "the extraction session of $input failed ($message), see $extract_log"
}
read_spef $spef
if {[file size $estimate]} { read_spef $estimate }
set estimated 0
catch {set estimated [exec grep -c {^\*D_NET} $estimate]}
puts "ECO $estimated nets without wires, with placement estimates"

# REPORT
if {$step_kind eq "report"} {
    set text [format "%-18s setup %7.1f ps (TNS %9.1f, %d endpoints)  hold %7.1f ps (TNS %9.1f, %d endpoints)" \
        $step [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::endpoint_violation_count max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
        [sta::endpoint_violation_count min]]
    append text [format "  slew %d  capacitance %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    puts "ECO $text"
    set report [open [file join $build_dir eco_$step.txt] w]
    puts $report $text
    close $report
    report_check_types -max_slew -max_capacitance -violators -digits 1
    report_checks -path_delay min_max -group_path_count 3 -fields {fanout cap slew} -digits 1
    exit
}

# GUARD LISTS
# The cells that a swap to SLVT could take below the hold guard, one list a mode and corner, which the swap step
# leaves alone. Its own scene, func at SS, is read in its session. Func at FF has a list of its own, because with
# both corners loaded the swap session read func hold at FF 4.9 ps better than the report session on its own.
proc hold_guarded {guard} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $guard} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return $names
}

if {$step_kind eq "guard"} {
    set names [hold_guarded $eco_swap_hold_guard]
    set report [open [file join $build_dir eco_$step.txt] w]
    puts $report "# $mode $flow_corners: [llength $names] cells with an output under $eco_swap_hold_guard ps of hold slack"
    foreach name $names { puts $report $name }
    close $report
    puts "ECO $step [llength $names] cells guarded"
    exit
}

# Nets whose pins change or move lose their wires, which the ECO route puts back.
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc slacks {} {
    set line ""
    foreach corner $::flow_corners {
        set scene [expr {[llength $::flow_corners] > 1 ? [list -scene $corner] : {}}]
        append line [format "  %s setup %.1f ps (TNS %.1f) hold %.1f ps (TNS %.1f)" $corner \
            [sta::worst_slack {*}$scene -max] [sta::total_negative_slack {*}$scene -max] \
            [sta::worst_slack {*}$scene -min] [sta::total_negative_slack {*}$scene -min]]
    }
    return $line
}

# VT SWAP
# The ECO route takes some setup back from the repairs (func -22.3 ps at SS on 3 endpoints after the route of
# eba5685's run, +14.8 ps before it). The last repair on the routed database only swaps cells to their SLVT
# versions, which in this kit have the same outline and pins, so every wire and its parasitics stay valid and
# nothing is routed again. A pin over its slew limit gets its driver swapped the same way.
#
# The swaps are made by replace_cell, which keeps the extracted parasitics. repair_timing -sequence vt_swap needs
# the global router's incremental mode, which drops the wires of every net at a swapped cell, so the session timed
# those nets on placement estimates: in the run of c6fb839 it read +25.0 ps after its swaps and the report on the
# written database +0.6 ps. Each round takes every endpoint under the margin at SS and swaps the slowest cell of its
# worst path that can be swapped and is not guarded.
proc slvt_version {inst} {
    if {[$inst isDoNotTouch]} { return "" }
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] || [string match {ICG*} $master] || [string match {DFF*} $master]} { return "" }
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} { return "" }
    if {![llength [get_lib_cells -quiet $fast]]} { return "" }
    return $fast
}

if {$step_kind eq "swap"} {
    set started [clock seconds]
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    set before [slacks]
    puts "ECO $step before:$before"

    set guarded [dict create]
    foreach name [hold_guarded $eco_swap_hold_guard] { dict set guarded $name 1 }
    set guard_files [glob -nocomplain [file join $build_dir eco_guard_*.txt]]
    if {[llength $guard_files] != 5} { error "expected five guard lists, found [llength $guard_files]" }
    foreach file $guard_files {
        set in [open $file r]
        while {[gets $in line] >= 0} {
            if {$line ne "" && ![string match {#*} $line]} { dict set guarded $line 1 }
        }
        close $in
    }
    puts "ECO $step [dict size $guarded] cells guarded for hold"

    set rounds 0
    while {$rounds < 40} {
        set ends [find_timing_paths -path_delay max -slack_max $eco_swap_margin \
            -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $ends]} break
        # A pin's arrival query frees the timer's path ends, so every path's pins are read first.
        set paths [lmap end $ends { [$end path] pins }]
        set changed 0
        set chosen [dict create]
        foreach pins $paths {
            set slowest ""
            set slowest_delay -1
            set arrival 0
            foreach pin $pins {
                set time [get_property $pin arrival_max_rise]
                set time [expr {max($time, [get_property $pin arrival_max_fall])}]
                if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
                    set arrival $time
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set delay [expr {$time - $arrival}]
                set arrival $time
                if {[dict exists $guarded [$inst getName]] || [slvt_version $inst] eq ""} continue
                if {$delay > $slowest_delay} {
                    set slowest $inst
                    set slowest_delay $delay
                }
            }
            if {$slowest ne ""} { dict set chosen [$slowest getName] [slvt_version $slowest] }
        }
        dict for {name fast} $chosen {
            replace_cell [get_cells $name] $fast
            incr changed
        }
        incr rounds
        puts "ECO $step round $rounds: [llength $ends] endpoints under the margin, $changed cells swapped"
        if {!$changed} break
    }

    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violators [sta::redirect_string_end]
    set slew_swaps 0
    foreach line [split $violators "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        if {[llength $driver] != 1} { error "no single driver of $name" }
        set cell [get_full_name [get_cells -of_objects $driver]]
        set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
        if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast]} continue
        replace_cell [get_cells $cell] $fast
        incr slew_swaps
    }
    set after [slacks]
    puts "ECO $step after:$after"

    set swaps {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} { error "the swap added $name" }
        set old [dict get $masters $name]
        set new [[$inst getMaster] getName]
        if {$old eq $new} continue
        if {[regsub {_(R|L|SL)$} $old {}] ne [regsub {_(R|L|SL)$} $new {}]} { error "$name changed from $old to $new" }
        lappend swaps $name $new
    }
    if {[llength [$block getInsts]] != [dict size $masters]} { error "the swap removed cells" }

    # COPY
    # The copy is read by odb alone, so neither the router nor the timer follows its edits.
    set copy [odb::dbDatabase_create]
    odb::read_db $copy [file join $build_dir $input]
    set copy_block [[$copy getChip] getBlock]
    set wired 0
    foreach net [$copy_block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
    foreach {name master} $swaps {
        set inst [$copy_block findInst $name]
        set fast [$copy findMaster $master]
        if {$inst eq "NULL" || $fast eq "NULL"} { error "no $name or $master in the copy" }
        $inst swapMaster $fast
    }
    set still 0
    foreach net [$copy_block getNets] { if {[$net getWire] ne "NULL"} { incr still } }
    if {$still != $wired} { error "[expr {$wired - $still}] nets lost their wires in the copy" }
    odb::write_db $copy [file join $build_dir $output]

    set report [open [file join $build_dir eco_$step.txt] w]
    puts $report "$mode mode, clocks propagated, extracted parasitics, swaps to SLVT only, written onto the routed database"
    puts $report "before:$before"
    puts $report "after:$after"
    puts $report [format "cells swapped: %d (%d for slew), every wire kept, %.1f min" [expr {[llength $swaps] / 2}] \
        $slew_swaps [expr {([clock seconds] - $started) / 60.0}]]
    close $report
    exit
}

set started [clock seconds]
set cells_before [llength [$block getInsts]]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { dict set signatures [$net getName] [pin_signature $net] }
}
set before [slacks]
puts "ECO $step before:$before"

# REPAIR
global_route -start_incremental
if {$step_kind eq "clock"} {
    source [file join $flow_root flow eco_clock.tcl]
} else {
    repair_design -max_utilization $repair_max_utilization -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
        -verbose
    # Buffer removal stays off. It merges two nets' global routes, and on the routed database's guides that stopped
    # with GRT-0703.
    if {"SS" in $flow_corners} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization \
            -repair_tns $repair_tns_percent -skip_last_gasp -skip_buffer_removal -verbose
    }
    set hold_setup_margin [expr {$mode eq "func" ? $eco_setup_margin : $eco_test_setup_margin}]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin \
        -max_utilization $repair_max_utilization -max_buffer_percent $repair_max_buffer_percent -verbose
}
# A clock step's edits leave its clock nets without parasitics, and timing them then stopped OpenSTA (signal 6 in
# RequiredCmp::requiredsSave) on one run, so its slacks are read by the next session.
set after [expr {$step_kind eq "clock" ? " not timed" : [slacks]}]
puts "ECO $step after:$after"

# LEGALIZATION
detailed_placement -incremental
global_route -end_incremental -congestion_report_file [file join $build_dir eco_${step}_congestion.rpt]
check_placement -verbose
global_connect
if {$step_kind eq "clock"} { keep_tree_cells }

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[$net getWire] ne "NULL" && !([dict exists $signatures $name]
            && [dict get $signatures $name] eq [pin_signature $net])} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}

set report [open [file join $build_dir eco_$step.txt] w]
puts $report "$mode mode, clocks propagated, extracted parasitics, placement estimates on the nets that changed"
puts $report "before:$before"
puts $report "after: $after"
puts $report [format "cells added: %d, nets without wires: %d, %.1f min" \
    [expr {[llength [$block getInsts]] - $cells_before}] $unrouted [expr {([clock seconds] - $started) / 60.0}]]
close $report

write_db [file join $build_dir $output]
