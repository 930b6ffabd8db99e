Runs
====

One row for each run that decided something. All placed figures are at the slow corner (SS, 0.63 V, 100 C) in func
mode, with scan flops, 5% OCV, 33 ps setup and 8 ps hold uncertainty, ideal clocks and placement parasitics. Rows
after the tree are the flow's own figures in flow mode (functional and test clocks together) at SS, with propagated
clocks. DRC here is the detailed router's marker count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (cells, macros)
     - record
   * - first placement
     - working tree, 05:10
     - detailed placement
     - -1,060.5 ps
     - -3,546 ns
     - +22.4 ps
     - not routed
     - not run
     - 8,394 um2, 6,554 um2
     - first-placement.rst
   * - ABC delay mapping
     - working tree, 06:25
     - detailed placement
     - -336.5 ps
     - -1,253 ns
     -
     - not routed
     - not run
     -
     - abc-script.rst
   * - ABC speed script
     - working tree, 06:25
     - detailed placement
     - -268.8 ps
     - -929 ns
     - +20.2 ps
     - not routed
     - not run
     - 9,581 um2, 6,554 um2
     - abc-script.rst
   * - second timing round
     - working tree, 08:35 (SQ_DEPTH 16)
     - detailed placement
     - -117.2 ps
     - -25.9 ns
     - -6.5 ps
     - not routed
     - not run
     -
     - timing-round-two.rst
   * - page compare in M1
     - 7ef25e2 (SQ_DEPTH 20)
     - detailed placement
     - -101.8 ps
     - -57.4 ns
     - -6.5 ps
     - not routed
     - not run
     - 54.3% of the core
     - placement-7ef25e2.rst
   * - the commit before it
     - 3ae2a1b (SQ_DEPTH 20)
     - detailed placement
     - -209.6 ps
     - -402.8 ns
     - -6.5 ps
     - not routed
     - not run
     - 55% of the core
     - placement-7ef25e2.rst
   * - timing round three
     - bfbb363
     - detailed placement
     - -28.7 ps
     - -0.30 ns
     - -6.5 ps
     - not routed
     - not run
     - 17,677 um2 design area (77,183 cells)
     - timing-round-three.rst
   * - first layout pass, after the tree
     - bfbb363, flow 4176a56
     - clock tree, electrical repair, scan enable chains
     - -174.6 ps
     - -133.0 ns
     - -202.6 ps (FF -117.6 ps)
     - not routed
     - not run
     - 54% before the tree
     - layout-bfbb363.rst
   * - first layout pass, routing
     - bfbb363, flow 4176a56
     - global route; detailed route pass 3 of 6
     - -269.2 ps (global route)
     - -265.3 ns
     - -210.6 ps (FF -123.4 ps)
     - 0
     - 5,107 markers after pass 3
     - 1,077,867 um of wire
     - layout-bfbb363.rst
   * - first routed pass
     - bfbb363, flow 4176a56
     - GDS; whole sign-off run (d1c2084)
     - -281 ps (sign-off, func SS)
     -
     - -95 ps func SS; -205 ps capture and shift
     - 0
     - 0 router violations; sign-off drc pass (72 windows)
     - 55.45%, 80,225 cells
     - routed-bfbb363.rst
   * - second pass, repair
     - bfbb363, flow 600bcd0
     - global route with setup repair
     - -99.8 ps (func SS, global route)
     - -3.6 ns
     - +3.1 ps func FF, +5.0 ps capture and shift FF (placement)
     - 0
     - not routed
     - 2,165 hold cells in func
     - routed-bfbb363.rst
   * - second routed pass
     - bfbb363, flow 600bcd0
     - GDS; whole sign-off run (3ba3e5f)
     - -91 ps (sign-off, func SS)
     - -10.5 ns
     - -15 ps func; -74 ps capture
     - 0
     - 1 router marker; sign-off drc pass (72 windows)
     - 56.52%, 84,851 cells
     - routed-bfbb363.rst
   * - third pass, repair
     - 1b2c0eb, flow 6cf4324 with the stock tree
     - global route with setup repair
     - -99.9 ps (func SS, global route)
     - -10.2 ns
     - +7.5 ps func SS, +4.2 ps func FF, +4.9 ps capture FF (placement)
     - 0
     - not routed
     - 57%, 2,703 hold cells (1,977 func, 726 capture FF)
     - closure-passes.rst
   * - third routed pass
     - 1b2c0eb, flow 80cfebf
     - GDS; whole sign-off run (80cfebf)
     - -119 ps (sign-off, func SS)
     - -17.6 ns
     - -8 ps func FF; -25 ps capture FF; -1 ps shift
     - 0
     - 0 router markers; sign-off drc pass
     - 56.59%, 84,724 cells
     - closure-passes.rst
   * - fourth pass, repair
     - 38cd86c, designed tree
     - global route with setup repair; detailed route killed in its first pass
     - -75.6 ps (func SS, global route)
     - -13.4 ns
     - +2.6 ps func SS, -21.6 ps func FF (one endpoint), +4.8 ps capture FF (placement)
     - 0
     - not routed
     - 57%, 18,731 um2
     - closure-passes.rst
   * - release 1.0
     - 6deebe6, clean clone, ``make -j2 signoff``
     - GDS, views, whole sign-off run and own scripts (12,695 s)
     - -60.9 ps (sign-off, func SS)
     - -4.65 ns
     - -8.9 ps func FF; -6.9 ps capture and shift SS
     - 0
     - 27,379 first-pass markers, 0 after 5 passes (4,547 s); sign-off drc pass
     - 56.99%, 85,720 cells
     - release-1.0.rst
   * - reworked tree, repair
     - release placement, flow/cts.tcl after the release
     - global route with setup repair
     - -44.4 ps (func SS, global route)
     - -3.08 ns
     - -38.9 ps func SS after the global route repair (release: -12.8 ps)
     - 0
     - not routed
     - clock tree check passes at the tree stage
     - closure-passes.rst
   * - ECO stage on release 1.0
     - 6deebe6 database, flow/eco.tcl with the full route
     - ECO repairs, full route, fill; signoff ``--only slack,electrical``
     - -13.6 ps (sign-off, func SS)
     - -0.11 ns
     - passes in every mode and corner
     - 0
     - 27,429 first-pass markers, 0 after 5 passes (100.5 min)
     - 408 cells added by the repairs
     - closure-passes.rst
   * - clean run of 5e7adc6
     - 5e7adc6, clean clone, ``make -j2 signoff``
     - GDS, whole sign-off run, views and own scripts; reworked tree and ECO stage with the full route
     - -68.9 ps (sign-off, func SS)
     - -1.19 ns
     - closed in every mode and corner
     - 0
     - detailed route 28,134 first-pass markers, 6 after its sixth pass (7,279 s); ECO route 29,094, then 0 after
       six passes (105.1 min); sign-off drc pass
     - 56.74%, 85,054 cells
     - closure-passes.rst
   * - SLVT in the ECO func repair
     - the clean run's routed database, flow/eco.tcl with SLVT
     - ECO func repair, not routed
     - +7.9 ps (func SS, repaired database, changed nets without wires)
     - 0
     - +8.8 ps SS, +5.0 ps FF
     - 0
     - not routed
     - 1,212 SLVT cells, 1.3%
     - closure-passes.rst
   * - clock tree with spread leaves split and data macro clocks skewed (two trials)
     - 5e7adc6's scan database, flow scripts of 6d1b547
     - global route and its repair, not routed
     - -85.0 ps (trial 1), -95.4 ps (trial 2, the flow now), func SS, global-route estimate
     - -24.4 ns and -48.0 ns before the global route's repair
     - -3.8 ps and -5.8 ps before the global route's repair
     - not read
     - not routed
     - 4,582 and 4,652 cells added by the tree step (3,647 in the clean run)
     - closure-passes.rst
   * - ECO route keeping the untouched nets' wires (two routes)
     - the clean run's routed database after the SLVT ECO repairs
     - ECO route and the final reports
     - -17.0 ps and -25.3 ps (func SS, extracted)
     - -0.14 ns and -0.22 ns
     - +1.3 ps and -0.8 ps (func FF)
     - not read
     - 727 and 55 markers after six passes (105.7 and 76.5 min); a clean-up route of the second took it to 0 in
       77.6 min more (func SS -25.3 ps, func FF hold -0.9 ps)
     - not counted
     - closure-passes.rst
   * - first detailed route pass alone
     - the clean run of 5e7adc6's global route (5_1_setup.odb), 6 threads
     - detailed route, first pass, and the ECO stage's before reports
     - -147.4 ps (func SS, extracted; -139.8 ps after the whole route)
     - -17.21 ns
     - -9.0 ps (func FF; -10.2 ps after the whole route)
     - 0
     - 28,134 markers in 30.5 min, about one per um2 of logic in every region (closure-passes.rst, First-pass
       router markers, read)
     - not counted
     - closure-passes.rst
   * - clean run of adde99c
     - 9620440 in a fresh clone, ``make -j2 signoff``, stopped in its ECO route; adde99c in a second fresh clone on
       the same build folder, which reran the ECO stage onward
     - GDS, whole sign-off run, views and own scripts
     - -12.3 ps (sign-off, func SS, 23 endpoints); -9.6 ps in the flow's final report
     - -0.14 ns
     - closed in every mode and corner, +5.3 ps at least
     - 0
     - first route 28,198 markers in its one pass (13.3 min); ECO route 28,648, then 0 after six passes
       (48.7 min); sign-off drc pass
     - 57.66%, 88,023 cells, 1.15% SLVT
     - closure-passes.rst
   * - second func round, trial
     - worktree of 1c51eb7 on the clean run of adde99c's repaired database, 4 threads
     - the func and capture repair rounds added by 1c51eb7, check reports of every scene; no route, no sign-off
     - +13.3 ps (check, func SS; -8.5 ps before)
     - 0
     - +9.9 ps (func FF), +10.0 ps (capture FF, after its last round)
     - not run
     - not routed
     - not counted
     - closure-passes.rst
   * - run of 9677054, first route
     - 9677054 in a fresh clone, ``make -j2 signoff`` with an empty build folder, stopped after its first route
     - first detailed route; its database served the clock balance trials
     - -69.6 ps (ECO extraction, func SS)
     - -4.88 ns
     - -28.2 ps (func SS)
     - 0
     - first route one pass, 16.2 min, 30.9 GB
     - not counted
     - closure-passes.rst
   * - run of d759528
     - d39ffbd in a fresh clone with an empty build folder to the first route; d759528 in a fresh clone on the same
       build folder, ``make -j2 signoff``, for the ECO stage onward with the clock balance on
     - GDS, whole sign-off run, views and own scripts
     - -18.9 ps (sign-off, func SS, 31 endpoints); -26.8 ps in the flow's final report
     - -0.16 ns
     - -27.2 ps at FF on 75 endpoints in every mode
     - 0
     - first route 27,367 markers in its one pass (15.4 min); ECO route 31,516, then 4 after six passes (73.1 min);
       sign-off drc pass, routing fails on the 4
     - 57.72%, 87,926 cells, 1.13% SLVT
     - closure-passes.rst
   * - run of eba5685, stopped after the ECO check
     - eba5685 in a fresh clone, ``make -j2 signoff`` with an empty build folder, clock balance off, stopped before
       the ECO route (the route and sign-off could not end inside the session on this machine)
     - ECO repairs and their check reports; no ECO route, no sign-off
     - +14.8 ps (check, func SS, 0 endpoints); -33.7 ps after the global route's repair
     - 0
     - +9.6 ps (check, func FF), +10.0 ps (capture and shift FF)
     - 0
     - first route 28,235 markers in its one pass (31.5 min, 30.9 GB); 1 slew pin over at SS in the check
     - 76,164 cells synthesized
     - closure-passes.rst
   * - placement of e0159d4
     - e0159d4 (address adders' keep marks off after mapping), the CI check's clone, then detailed placement and its
       report there
     - detailed placement
     - -68.7 ps (eba5685's placement: -55.3 ps)
     - -8.91 ns (-1.51 ns)
     - +21.6 ps
     - not routed
     - not run
     - 75,936 cells synthesized (eba5685: 76,164)
     - closure-passes.rst
   * - run of eba5685, resumed to sign-off
     - eba5685, the same clone and build folder, ``make -j2 signoff`` again from the ECO route
     - ECO route, finish, views; signoff command stopped after 22 checks (no verdict)
     - -22.3 ps (final report and sign-off, func SS, 3 endpoints; drain select into the data macros' write data)
     - -0.06 ns
     - +2.7 ps (capture FF); sign-off hold passed
     - 0
     - ECO route 28,367 markers in its first pass, 0 after the sixth (134.7 min, 36.3 GB); sign-off drc and routing
       pass; 1 slew pin over at SS
     - 57.60%, 87,806 cells, 1.65% SLVT
     - closure-passes.rst
   * - SLVT swaps on eba5685's routed database
     - ab49fd4's swap step run by hand on the routed database of the run above, then finish, views and the signoff
       command in a clone of eba5685
     - swaps, reports, sign-off: SIGNOFF PASS, 27 passed
     - +25.3 ps (func SS, flow report)
     - 0
     - +5.8 ps (func FF)
     - 0
     - no wire changed; 211 cells swapped, slew pins 0
     - 87,806 cells
     - closure-passes.rst
   * - run of fc8622b, stopped by the kernel
     - fc8622b in a fresh clone, ``make -j2 signoff`` at nice 10 beside the two runs above
     - global route and its repair; the first detailed route was killed for memory 8.9 minutes in
     - -57.0 ps after the global route's repair (-271.0 ps before it)
     - -3.95 ns
     - -7.3 ps (global route, before the ECO stage)
     - 0
     - not routed
     - 75,936 cells synthesized
     - closure-passes.rst
   * - run of c6fb839, the head of main
     - c6fb839 in the clone of fc8622b, ``make -j2 signoff`` again, on from the first detailed route
     - ECO route, swap step, finish, views, signoff command, stopped with the working session during its timing audits with slack failed (no verdict line)
     - +0.6 ps after the swaps (func SS); -33.9 ps routed before them (69 endpoints, store queue merge select)
     - 0 after the swaps; -0.54 ns before
     - -1.2 ps (capture FF, 1 endpoint, after the swaps); +3.8 ps before them
     - 0
     - first route 28,153 markers in its one pass (26.8 min); ECO route 28,379, then 0 after seven passes (137.6 min,
       36.5 GB)
     - 57.56%, 87,809 cells, 1.29% SLVT
     - closure-passes.rst
   * - swap step by replace_cell with hold guards, trials
     - 12ceefa's swap step by hand on the routed database of c6fb839's run, guards of 30 ps and 15 ps
     - swap and its six reports
     - -2.1 ps (30 ps guard, 1 endpoint), +18.1 ps (15 ps guard), func SS
     - 0 (15 ps guard)
     - +0.1 ps (func FF), +3.8 ps (capture FF), unchanged by either
     - 0
     - no wire changed; 684 and 783 cells swapped
     - 87,809 cells
     - closure-passes.rst
   * - run of 6310193, the design fault mends
     - 6310193 in a fresh clone, ``make -j2 signoff`` with an empty build folder
     - ECO route and the swap step's guard sessions; stopped with the working session before the swap, views and signoff command
     - -26.7 ps routed (func SS, 81 endpoints, before the swaps); -17.9 ps in the ECO check; -114.2 ps after the global
       route's repair; -27.6 ps placed
     - -0.57 ns (routed)
     - +9.9 ps (ECO check, func FF)
     - 0
     - first route 27,717 markers in its one pass (23 min, 32.1 GB); ECO route 30,206, then 0 after seven passes (101.8 min, 37.1 GB)
     - 77,160 cells synthesized
     - design-faults-6310193.rst
   * - run of 6310193 continued, swap step and slew buffers
     - 6310193 (flow at 51cf751), same clone and build folder, ``make -j2 signoff``
     - swap step, finish and views; the slew buffer step stopped on DRT-1231; the signoff command not run to its end
     - +14.9 ps after the swaps (func SS); +15.0 ps in the views' session
     - 0
     - +4.2 ps (capture and shift FF)
     - 0
     - slew buffer route: 685 markers after its first pass, then DRT-1231
     - 89,410 cells (own SLVT script)
     - design-faults-6310193.rst
   * - run of 6310193, sign-off
     - 6310193 (flow at 1791550), same clone and build folder, ``make -j2 signoff``
     - signoff command and own scripts: ``SIGNOFF FAIL``, 23 passed; failed: rtl, ir, slack (a stale pending row),
       electrical
     - +14.9 ps (func SS, sign-off)
     - 0
     - +4.2 ps (capture and shift FF, sign-off)
     - 0
     - sign-off drc, lvs and routing pass; 2 slew pins at SS; IR drop VDD 2.42% (limit 2.4%)
     - 89,410 cells
     - design-faults-6310193.rst
   * - run of c1eb1ed, arrays mapped ahead of synth, M8 at 6 um
     - 6310193 (flow at c1eb1ed) in a fresh clone, ``make -j2 signoff`` with an empty build folder
     - global route's repair, stopped on GRT-0116 (congestion)
     - -581.8 ps after the global route (func SS); -41.1 ps after the tree's repairs; -33.2 ps placed
     - -60.17 ns (global route)
     - -39.2 ps (global route, SS)
     - 29.1 min of extra iterations to clear it; 8 gcells over after the repair
     - not routed
     - 77,431 cells synthesized
     - design-faults-6310193.rst
