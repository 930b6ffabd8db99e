# PROJECT
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set design_top lsu
set build_dir [file join $flow_root build flow]
if {[info exists ::env(FLOW_BUILD_DIR)]} { set build_dir [file normalize $::env(FLOW_BUILD_DIR)] }
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} { set flow_threads $::env(FLOW_THREADS) }

# KIT
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform_dir [file join $::env(FLOW_HOME) platforms asap7] }
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# The first threshold gives the flops, ties and clock buffers. SLVT is kept for the ECO stage's repairs, within the
# specification's limit of 25% of instances: every database holds its masters and every session reads its Liberty,
# and synthesis and the stages before the ECO stage hold it dont-use (synth_dont_use). Its masters must be in the
# database before the Liberty is linked: read into a routed database later, they were marked dont-use on reading.
set vt_list {RVT LVT SLVT}
set vt_tag [dict create RVT R LVT L SLVT SL]

proc corner_libs {corner} {
    global lib_dir vt_list
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        }
        lappend files [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $files
}

# Both SRAMs ship only a typical view, which stands in at every corner.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_libs [lmap name $macro_masters { file join $lib_dir $name.lib }]
set macro_lefs [lmap name $macro_masters { file join $lef_dir $name.lef }]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt $vt_list { file join $lef_dir asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef }]

# SYNTHESIS
set synth_period_ps 1111
set synth_corner SS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the swap to SDFH.
set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set synth_dont_use [concat $eco_dont_use {*_ASAP7_75t_SL}]
# The kit's adders stay out, and ABC runs after the generic synthesis. Its speed script (SOP balancing with &if -g)
# flattened the queues' age and flush compares better than delay mapping (map), with fewer cells.
set synth_abc_script "+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c"
set synth_adder_map [file join $platform_dir .. common lcu_kogge_stone.v]
set synth_abc_driver BUFx2_ASAP7_75t_R
set synth_abc_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_port_modules {lsu_agu*}         ;# mapped apart from the block (uniquified names)

# FLOORPLAN
# The outline was fixed at RTL freeze from 50% utilization of the frozen netlist, and later closure changes keep it.
set core_aspect 1.6                   ;# height over width
set core_utilization 0.50             ;# cells and macros over the core at RTL freeze
set core_width 143.424                ;# 747 M7 reservation periods of 0.192 um
set core_height 229.500               ;# 850 rows
set core_margin 1.62                  ;# six rows between die and core on every side
set site_name asap7sc7p5t
set row_height 0.27
set east_band 20.0                    ;# fill buffer and L2 registers east of the odd column
set macro_channel 17.28               ;# between macro columns: 15.12 um of rows inside the keep-outs
set macro_halo 1.08                   ;# hard keep-out around every macro
set macro_pin_halo 4.32               ;# soft keep-out on the pin side, room for hold buffers at the SRAM inputs
set macro_row_min 14.0                ;# shorter row pieces beside macros are removed
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set m7_reserved_every 3               ;# one M7 track in three stays free for the core buses

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0
set vdd_bump_origin {25.0 25.0}
set vss_bump_origin {0.0 0.0}
set m9_strap_width 1.6
set m9_strap_pitch 4.8                ;# three straps under each 16 um pad
set m8_strap_width 1.6
set m8_strap_pitch 6.0                 ;# func drop on the tag macros 2.42% at 10 um (run of 6310193)
set m7_strap_pitch 5.376              ;# 28 M7 tracks, a multiple of the three-track reservation
set m6_cut_pitch {0.078 0.078}
set m8_cut_pitch {0.114 0.114}

# SCAN
# The test clock generator makes the shift clocks and retimes scan_en, so its flops stay out of the chains.
set scan_exclude {u_test_clock.*}
proc scan_excluded {name} {
    foreach pattern $::scan_exclude { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# PLACEMENT
set place_density 0.60
# One site of padding on each side of every cell. Without it the first detailed routing pass met 31,968
# markers, 53% of them on M2 and 9,492 of those end-of-line keep-outs between the pins of abutting cells.
set place_pad_left 1
set place_pad_right 1
set place_setup_margin 0.0
set place_max_utilization 70
set place_port_buffer BUFx4_ASAP7_75t_L   ;# every switching port; clocks and scan ports are buffered elsewhere

# ROUTING CORNERS
set route_corners {SS FF}                 ;# slow first: it sets the session's units

proc report_corner_timing {label} {
    set scenes [sta::scenes]
    foreach scene $scenes {
        set line "TIMING $label"
        if {[llength $scenes] > 1} { append line " $scene" }
        foreach {check side} {setup max hold min} {
            append line [format "  %s WNS %.1f ps TNS %.1f ps" $check \
                [sta::worst_slack -scene $scene -$side] [sta::total_negative_slack -scene $scene -$side]]
        }
        puts $line
    }
}

# GLOBAL ROUTING
set route_congestion_iterations 30
set route_critical_nets_percent 30    ;# worst-slack nets routed first in congestion rounds
# On the placed block, M2 and M3 carried most of the detailed router's end-of-line and spacing markers, so the lower
# layers keep more capacity back. Lower figures above M3 doubled the first detailed routing pass.
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_setup_margin 0.0
set route_hold_margin 10.0            ;# ps
set route_max_utilization 70
# Repair with the flow SDC, which holds every mode's clocks, took about 30 s an iteration on the block. Timing is
# repaired a mode at a time before routing, and after it on the routed database.
set route_repair 0
if {[info exists ::env(FLOW_ROUTE_REPAIR)]} { set route_repair $::env(FLOW_ROUTE_REPAIR) }

# DETAILED ROUTING
set droute_end_iteration 6                ;# the router stops here with its markers reported
# The first detailed route only gives the ECO stage its wires to extract, since the ECO route takes every net again
# from its guides. It stops after the router's first pass (iteration 0), which took 28 of the 120 minutes of the clean
# run of 5e7adc6. Kept wires in the ECO route (FLOW_ECO_KEEP_WIRES) need the whole route here.
set first_route_end_iteration 0
if {[info exists ::env(FLOW_FIRST_ROUTE_END_ITERATION)]} {
    set first_route_end_iteration $::env(FLOW_FIRST_ROUTE_END_ITERATION)
}

# FINISH
# Fill must match the threshold implant of its neighbours, so every threshold in use brings its own set.
set fill_masters {}
foreach vt $vt_list {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${name}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}
set rcx_rules [file join $platform_dir rcx_patterns.rules]
set view_mode func

# SCAN STITCHING
set scan_groups 4
set scan_trees {clk clk_l2 pclk}          ;# chain order inside a group
set scan_south_trees {pclk}               ;# only in the south group, beside the APB pins
set scan_group_tolerance 0.10             ;# largest over smallest group flop count
set scan_split_flops 64                   ;# larger clock gate banks are banded flop by flop
set scan_flop_masters {SDFH* DFF*}
set scan_gate_masters {ICG*}
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_stripe 5.4                       ;# serpentine stripe, twenty rows
set scan_no_chain_end {*.stage1*}         ;# synchronizers' first stages

# CLOCK TREE
set cts_corners {SS FF}                   ;# slow first: it sets the session's units
# LVT tree buffers. With RVT ones the flops' clock arrived 463 to 597 ps after the port at SS, and the 5% derate
# on the branches that two flops don't share cost each path tens of ps; LVT gave 380 to 479 ps.
set cts_buffers {BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_balanced_clocks {clk clk_l2 pclk}
set cts_synchronous_clocks {clk clk_l2}
set cts_group_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set cts_group_muxes {u_clk_mux_g*.u_mux u_clk_l2_mux_g*.u_mux u_pclk_mux.u_mux}
set cts_group_clock_flops {u_test_clock.*}
# A leaf whose sinks see more slew than this at the slow corner is split by location. The typical corner, where
# the limit of 60 ps applies, reads less.
set cts_leaf_slew 60.0                    ;# ps at SS
set cts_leaf_span 20.0                    ;# um, width plus height of one leaf's sinks
set cts_leaf_split_span 40.0              ;# um: a leaf that spans more is split whatever its estimated slew
set cts_leaf_buffer BUFx12_ASAP7_75t_L
set cts_leaf_resize BUFx16f_ASAP7_75t_L   ;# a slow leaf that needs no split, on the second pass
set cts_slew_passes 2
set cts_delay_master BUFx2_ASAP7_75t_L
set cts_delay_step 20.0                   ;# ps a delay buffer adds at SS, late; later rounds measure it
set cts_trim_master BUFx2_ASAP7_75t_R
set cts_trim_step 6.5                     ;# ps the RVT delay buffer adds over the LVT one at SS, late
set cts_balance_rounds 4
set cts_root_tolerance 4.0                ;# ps
set cts_leaf_tolerance 5.0                ;# ps
set cts_repeater_span 50.0                ;# um between group clock repeaters
set cts_skewed_macros {fakeram_256x64}    ;# the data macros, whose clock comes later than the registers'
set cts_data_sram_skew 40.0               ;# ps after the mean of clk's registers at SS
set cts_data_sram_tolerance 10.0          ;# ps
set cts_data_sram_step 25.0               ;# ps a tree buffer adds in front of the pin at SS; later rounds measure it

# TIMING REPAIR
# Setup at the slow corner only, where the fast one has 200 ps to spare. Hold in the test modes one corner at a
# time: with both loaded, the shift clocks, which are divided from test_clk, took the slow corner's latency at the
# fast one too, and capture showed -323 ps of hold at FF where FF alone gave -99 ps.
set repair_steps {
    setup            {setup func    SS      4_2_design.odb          4_3_setup.odb}
    hold_func        {hold  func    {SS FF} 4_3_setup.odb           4_4_hold_func.odb}
    hold_capture_ff  {hold  capture FF      4_4_hold_func.odb       4_5_hold_capture_ff.odb}
    hold_capture_ss  {hold  capture SS      4_5_hold_capture_ff.odb 4_6_hold_capture_ss.odb}
    hold_shift_ff    {hold  shift   FF      4_6_hold_capture_ss.odb 4_7_hold_shift_ff.odb}
    hold_shift_ss    {hold  shift   SS      4_7_hold_shift_ff.odb   4_8_repair.odb}
}
set repair_setup_margin 0
set repair_tns_percent 30                 ;# of the violating endpoints, worst first
set repair_hold_margin 5                  ;# ps
set repair_max_utilization 70
set repair_max_buffer_percent 25
