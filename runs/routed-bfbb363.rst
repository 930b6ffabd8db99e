Routed passes of the frozen RTL
===============================

The database of the first layout pass (runs/layout-bfbb363.rst: frozen RTL bfbb363, scan stitching, clock trees
and repair without setup and hold repair) was routed to the end, finished and streamed, and the whole sign-off run
was made on it. The same placement then went through the clock tree and repair stages of commits d1c2084 and
600bcd0 (LVT tree, repair a mode and a corner at a time, repair on global-route parasitics) and was routed,
finished and signed off as the second pass. The second pass is the better block, and the README reports it.

Detailed routing and finish
---------------------------

Detailed routing ran on 12 threads with the stage script of commit 4176a56 from ``5_1_global_route.odb``::

    [INFO DRT-0199]   Number of violations = 30012.
    [INFO DRT-0199]   Number of violations = 6269.
    [INFO DRT-0199]   Number of violations = 5107.
    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE 0 router violations
    RUN elapsed 6710.28 s, peak memory 34172968 kB

The passes took 19, 31, 29, 18, 5, 1 and 6 minutes. The finish stage placed 112,900 fill cells, removed 27 M7
to M8 vias at strap ends and streamed the GDS (134 MB); both SRAMs have no layout in the kit and stay empty cells.
The routed block has 905,357 um of wire.

Timing of the hand-off views, RCX parasitics, func mode, one corner a session::

    TIMING views_func_SS  setup WNS -280.6 ps TNS -316004.5 ps  hold WNS -101.6 ps TNS -94137.0 ps
    TIMING views_func_FF  setup WNS 158.5 ps TNS 0.0 ps  hold WNS -60.2 ps TNS -63300.6 ps

Sign-off
--------

``signoff run signoff/lsu.toml -j 4 --record`` at commit d1c2084 with build/flow pointing at this pass (signoff
1.6d) ended in ``SIGNOFF FAIL`` after 6,341 s, most of it in drc (3,924 s) and the timing audits, while the second
pass was being routed on the same machine. The trial of
structure and crossings on the global-route database had first shown that the configuration lacked the lockup
latches, the unread APB and L2 id bits, the reset and APB crossings and the fixed phase of ``clk`` and ``clk_l2``;
those entries are in commit d13eac7, which this run used.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock, size, placement, structure, design, grid, parasitics, corners, macros, crossings, sdc, exceptions,
       goals
     - pass
     -
   * - lvs
     - pass
     - metal and vias traced to the cells' pins (the kit has no LVS deck)
   * - equiv
     - pass
     - final netlist against the synthesized one, functional mode
   * - bench, coverage, mutants
     - pass
     - 18 of 18 runs
   * - power, ir
     - pass
     -
   * - routing
     - pass
     - 6 of 6
   * - drc
     - pass
     - 72 of 360 windows; 35,733 markers in the 15 rules that stock blocks break too
   * - electrical
     - fail
     - 178 pins over the 0.32 ns slew limit at SS (worst 0.565 ns); 686 ports reach logic without a buffer
   * - slack
     - fail
     - see below
   * - gatesim
     - fail
     - every run, first error ``pready high while presetn is low`` in cycle 7 from random and all-ones starts
   * - rtl
     - fail
     - 3,655 of 10,263 registers differ or have no partner
   * - clocks
     - fail
     - clock slew 233 ps against 60 ps at TT on 180 of 10,513 clock pins (u_stq.g_entry[12] gate)
   * - constrained
     - fail
     - scan_in and scan_out without delays in func mode
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable
     - no antenna rules in the kit; nothing frozen; no committed view or hardened block; no fault listed; the
       record was written to runs/signoff.csv

Slack misses of this database, which had no setup or hold repair::

    fail hold/func/SS: -0.094983 ns, tlb_ppn[26] to u_tlb.request_ppn[26]$_DFF_P_/D; 1807 of 22198 endpoints miss
    fail setup/func/TT: -0.005202 ns, u_tag_p0_k1.u_macro/rdata_out[47] to u_tag_ctrl.m2_row_error_line[30]$_DFF_P_/D
    fail setup/capture/SS: -0.57546 ns, u_test_clock.scan_en_phase3$_DFF_N_/QN to u_stq.g_entry[1].offset_q[4]$_DFF_P_/SE
    fail hold/capture/SS: -0.2045 ns, u_apb.req$_SDFFE_PN0P_/QN to u_req_sync.stage1$_DFF_P_/D; 1031 of 32773 endpoints miss
    fail output_hold/capture/SS: -0.096725 ns, u_apb.prdata[29]$_SDFF_PP0_/QN to scan_out[7]
    fail hold/shift/SS: -0.2045 ns, u_apb.req$_SDFFE_PN0P_/QN to u_req_sync.stage1$_DFF_P_/D; 100 of 32773 endpoints miss

Setup in func mode at SS is -0.281 ns (5,160 of 22,203 endpoints, worst ``u_stq.drain_select_q[33]`` to the
write data of ``u_data_w3_h1``).

Own scripts on the final database
---------------------------------

Run with the check-* targets on build/flow_p1 (scripts of commit 95b5cd8), parasitics from the views' SPEF::

    PASS m7_reservation 0 signal shapes on reserved M7 tracks, 0 above M7, 0 supply shapes on reserved tracks
    PASS reset_xcheck no control output of build/flow_p1/6_final.v is unknown after reset
    PASS scan_chains every chain of build/flow_p1/scan_chains.json shifts its pattern through build/flow_p1/6_final.v
    FAIL shift_stagger 1.946 ns least gap between neighbouring groups at SS (at least 2.0 ns); FF 2.190 ns
    PASS slvt_share 0.00% of 80225 cells (limit 25%)
    PASS utilization_outline 55.45% utilization, aspect 1.600, core 143.42 x 229.50 um, die 146.66 x 232.74 um
    PASS ir_drop_shift VDD 0.38%, VSS 0.32% at TT, 1.25 times 14.01 mW (limit 3.0%)

Findings for the next pass
--------------------------

- ``pready`` is a register cleared by the synchronous reset of the ``pclk`` domain, so from a random power-up state
  it can stay high until the first ``pclk`` edge while ``presetn`` is low. The interface requires it low while the
  domain is in reset. The ready outputs of the other ports are gated with their reset synchronizer's output, and
  ``pready`` needs the same gate (RTL, after the freeze, with this failing run as its reason).
- The rtl check pairs registers by name. Synthesis recodes ``u_miss_ctrl.state``, ``u_miss_ctrl.job`` and
  ``u_l2_if.second_source`` one-hot and keeps the old bit names, so the check pairs one-hot flops with binary bits.
  With ``synth -nofsm`` the rtl check passed on a synthesized netlist (7 of 7 items; 76,654 cells against
  75,951). A one-step evaluation of the 256 ``req_data`` cones of the current netlist with the one-hot reading
  found no difference from the RTL; no other cone was evaluated.
- Every port needs a buffer between it and the logic, and no stage inserts one.
- 178 pins exceed the slew limit after routing; no repair runs after the tree's placement parasitics.
- In capture mode the group 3 scan enable misses setup at SS by 0.575 ns. Its delay chain was sized in the flow
  mode with both corners loaded, where the divided shift clocks take the slow latency at the fast corner too. In
  shift mode alone, one corner at a time, the scan enable pins keep at least 190 ps of hold at FF and 463 ps at
  SS on the second pass's database, so the chains are longer than shift needs, but trimming them alone cannot
  give capture the 441 ps it lacks there without taking shift hold at FF below zero.
- The shift stagger between groups 2 and 3 is 1.946 ns at SS, under the 2 ns target.
- Clock pins below the store queue's clock gates see 233 ps of slew at TT; the gates drive their flops through a
  tree that the builder did not size for the 60 ps limit.
- The func SDC left the scan ports without delays. constraints/lsu_test_ports.tcl now gives them the west budgets
  against ``clk`` in func mode; no whole run has read it yet.

Second pass: clock tree and repair
----------------------------------

The same stitched placement (build/flow_c2) went through the stages of commits d1c2084 and 600bcd0. Clock arrival
at the flops of ``clk``, SS, mean of early and late, no derate:

.. list-table::
   :header-rows: 1

   * - tree
     - ungated flops
     - gated flops
     - median
   * - BUFx12 RVT (first pass)
     - 494 to 597 ps
     - 463 to 556 ps
     - 527 ps
   * - BUFx12 LVT
     - 397 to 479 ps
     - 380 to 456 ps
     - 429 ps
   * - BUFx12 LVT, clock gates split to 16 flops each (not kept)
     - 340 to 441 ps
     - 335 to 450 ps
     - 389 ps

The split gates were clocked 254 to 357 ps from the pin, still ahead of their flops, and their enable paths
before repair reached -513 ps, so that trial was dropped. Repair steps, placement parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - mode and corner
     - before
     - after
     - cells, time
   * - setup
     - func SS
     - -131.6 ps (TNS -71.0 ns)
     - -77.6 ps (TNS -2.5 ns)
     - 123, 9.5 min
   * - hold_func
     - func SS and FF
     - hold -82.8 / -79.1 ps
     - +6.3 / +3.1 ps; setup -74.7 ps
     - 2,165, 2.7 min
   * - hold_capture_ff
     - capture FF
     - hold -99.4 ps
     - +5.0 ps
     - 20 min
   * - hold_capture_ss, hold_shift_ff, hold_shift_ss
     - one corner each
     - hold +17.5, +4.7, +21.1 ps
     - unchanged or +5.0 ps
     -
   * - global-route repair
     - func SS, global-route parasitics
     - -264.9 ps (TNS -120.0 ns)
     - -99.8 ps (TNS -3.6 ns)
     - 116, 6.8 min

The worst func setup path after repair is the issue port into the A register through the address add
(``iss_base[56]`` to ``u_issue.a_op[1][118]``, -77.6 ps at placement, -97.9 ps at global route). The port budget
starts from the late-derated arrival of the mean register (500.8 ps) while the capturing flop is early-derated
(429.0 ps), so about 70 ps of the miss is derate on latency. Capture setup at SS stays at -440.8 ps on the group 3
scan enable, as above.

Second routed pass
------------------

Detailed routing (commit 600bcd0, 10 threads, build/flow_c2) took 7,362 s; its first run on 12 threads was killed
by the kernel's OOM killer 20 minutes in, beside the first pass's sign-off run::

    [INFO DRT-0199]   Number of violations = 31968.
    [INFO DRT-0199]   Number of violations = 6456.
    [INFO DRT-0199]   Number of violations = 5313.
    [INFO DRT-0199]   Number of violations = 131.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    ROUTE   1 Metal Spacing
    RUN elapsed 7361.96 s, peak memory 33643016 kB

The one marker is on M3 between net ``_024102_`` and a VDD rail at (99.17, 67.79) um. The block has 922,494 um
of wire, 84,851 cells before fill and 112,669 fill cells. Timing of the hand-off views::

    TIMING views_func_SS  setup WNS -77.7 ps TNS -8965.6 ps  hold WNS -33.6 ps TNS -4233.4 ps
    TIMING views_func_FF  setup WNS 232.8 ps TNS 0.0 ps  hold WNS -23.4 ps TNS -3356.5 ps

Own scripts on its final database, all passing::

    PASS ir_drop_shift VDD 0.38%, VSS 0.32% at TT, 1.25 times 14.26 mW (limit 3.0%)
    PASS m7_reservation 0 signal shapes on reserved M7 tracks, 0 above M7, 0 supply shapes on reserved tracks
    PASS reset_xcheck no control output of build/flow_c2/6_final.v is unknown after reset
    PASS scan_chains every chain of build/flow_c2/scan_chains.json shifts its pattern through build/flow_c2/6_final.v
    PASS shift_stagger 2.002 ns least gap between neighbouring groups at SS; FF 2.207 ns
    PASS slvt_share 0.00% of 84851 cells (limit 25%)
    PASS utilization_outline 56.52% utilization, aspect 1.600, core 143.42 x 229.50 um, die 146.66 x 232.74 um

``signoff run signoff/lsu.toml -j 12 --record`` at commit 3ba3e5f, build/flow pointing at build/flow_c2, ended in
``SIGNOFF FAIL`` after about 55 minutes, 19 checks passing; crossings, routing, slack, electrical, sdc and
constrained failed, and gatesim, rtl and clocks stayed open on their pending rows. Against the first pass, func
setup at SS went from -0.281 to -0.091 ns (5,160 to 602 endpoints) and func hold from -95 to -15 ps at worst:

.. list-table::
   :header-rows: 1

   * - item
     - first pass
     - second pass
   * - setup/func/SS
     - -0.281 ns, 5,160 endpoints
     - -0.091 ns, 602 endpoints (``iss_base[51]`` to ``u_issue.a_op[1][118]``)
   * - setup/func/TT
     - -0.005 ns
     - met
   * - setup/capture/SS
     - -0.575 ns
     - -0.503 ns (group 3 scan enable)
   * - hold/func SS, TT, FF
     - -95, -67, -55 ps
     - -13.5, -12.1, -14.9 ps (23, 83, 237 endpoints)
   * - hold/capture SS, TT, FF
     - -205, -151, -120 ps
     - -74, -64, -58 ps (346, 891, 1,676 endpoints)
   * - hold/shift SS, TT, FF
     - -205, -151, -120 ps
     - -6.4, -8.7, -14.9 ps (3, 15, 84 endpoints)
   * - output_hold (scan_out[7])
     - -97 ps
     - met
   * - electrical
     - 178 slew pins at SS, port buffers
     - 347 slew pins at SS (worst 0.664 ns), one pin at 24.4 fF against 23.04, port buffers
   * - routing
     - pass
     - the one M3 spacing marker
   * - crossings
     - pass
     - ``u_apb.prdata[29]`` to ``scan_out[7]`` unlisted, which the func scan port delays brought in; the entry
       for it is in signoff/lsu.toml since, and a crossings run on this database passes with it (12 of 12)

Clock slew under the store queue's gates is 219 ps at TT on 103 pins (233 ps on 180 in the first pass). The sdc
check found the func-mode scan port delays without a [[timing.port]] budget, and constrained failed only because
its pending row had nothing left under it; the budgets are in signoff/lsu.toml since, unread by a whole run.

The hold misses that remain are a few picoseconds on the scan inputs and chains at each corner, where the repair
ran on placement parasitics with a 5 ps margin, and capture hold between the issue registers and into the data
macros' write data, where capture clocks every group on one edge. No repair ran after routing.

What was not run or not checked
-------------------------------

- The drc check ran on 72 of the 360 windows, its default sample.
- The second pass's stages ran as their scripts with the commands that make gives, not through ``make signoff``
  from a clean checkout. Its ``4_2_design.odb`` was written by the working copy of flow/repair.tcl right after
  the scan enable chains, before the legalization that the committed script runs; the setup step legalized it.
  Its detailed route ran on 10 threads, where mk/route.mk gives 8.
- The first pass had no setup or hold repair, so its slack figures say nothing about the repair stages.
- The clock gate split was judged after the tree only, before any repair.
- No ECO has been run on a routed database, so the second pass keeps its one router marker and its hold misses.
