Design fault mends and the run of 6310193
==========================================

Four faults broke rules of the interface on legal input. Each was mended at its cause, each got a test in the
testbench that fails on the RTL before the mend (cfddb01), and all four went into one synthesis, 6310193, which
starts a new layout from an empty build folder. The figures of earlier runs in the README and in the other records
are of the RTL before the mends.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - fault
     - cause
     - mend
   * - probe of a dirty victim deadlocks
     - an entry whose read waited for the other entry's writeback acknowledge (``wb_pending_other``) also held its
       own writeback back. A probe of that victim line waited for the hand-off with ``l2_rsp_ready`` low, so the
       acknowledge could never be taken
     - a blocked entry hands its writeback alone (``entry_wb_handed``) and its read at a later common edge. The L2
       side sets only the flags of the messages it is handed. No wait of a held probe depends on a response beat
   * - more lines of one set in use than ways
     - victim choice ignored a line filled for an operation that had not read it yet, so younger fills evicted the
       line that the oldest operation needed, and their flushes started the same fills again
     - the oldest uncommitted operation is found from the ids after the last commits. Its lines stay out of victim
       choice until the next commit, and once it has got status 4 a younger miss takes an entry only if the other
       stays free. The bound (four status 1 or 4 results) is in the interface
   * - first doubleword of a two-pass load
     - the load entered the cross check only at its second pass's M2, so between its passes neither stores in M2
       nor surrenders checked the first doubleword
     - the first doubleword is recorded one cycle after the first pass's M2, from flops, and checked on the way in
       against a store or a surrender of that cycle. An unflagged entry is freed when the second pass does not
       complete
   * - APB read cut by ``rst_n``
     - ``read_data`` and ``ack`` were cleared by the clk reset while the pclk side still saw the old acknowledge,
       so the read ended OKAY with the cleared word, or with a mix of both words
     - ``read_data`` has no reset and an acknowledged access blocks a new one until the request falls. A cut read
       ends with ``pslverr`` or completes with the value from before the reset

Tests, each in an existing run of the testbench, with the line each printed on cfddb01:

.. code-block:: text

   probes      ERROR cycle 7634: set 8: probe of line 228000a88 not answered within 2000 cycles while the writeback
               acknowledge of line 2280009c8 waits at the L2, l2_rsp_ready 0
   eviction    ERROR cycle 108763: set 27 of 6 pages, L2 latency 10: no commit for 4000 cycles, 34 of 96 operations
               committed, the oldest store #13790 va face000166e8 size 8 lq 09 sq 31 after 213 replays
   misaligned  ERROR cycle 22559:  load #3256 ... returned its first doubleword from before the older store #3255
               (M2 in cycle 22541, load result in cycle 22547) and was not flagged
   resets      ERROR cycle 33699: read of 008 with rst_n falling 20.0 ns after its setup edge ended OKAY 30.0 ns
               after the fall with 00000000, not 00000002 from before the reset

The eviction run also holds the oldest operation to the interface's bound at the ports: at most four results with
status 1 or 4 from issues after the last older commit. The largest count was 3 (L2 latency 16 and 10) and 2 (12 and
8). An oldest operation that is flushed is not judged, because the bound does not cover a flush: 6 to 18 of them a
latency, each flagged by an eviction whose victim was chosen before its access, the second exception that the
interface names. Set to a bound of 1, the check failed at latency 16 (``the oldest load lq 08 sq 09 ... got 2
results with status 1 or 4``).

The misaligned test reaches the store between the passes in 12 of 40 trials, and only one delay of the sweep gives
the old bytes on cfddb01, so a change of the fill timing can move it out of the window. Its probe case reaches the
window in 20 of 40 trials.

Sign-off's function checks on 6310193 (``--only lock,design,bench,coverage,mutants``): all pass. The workload
figures stay at 100% dual-load and 5 cycles hit latency. Load and store throughput reads 97.3% against 96.9% on
cfddb01, and the figure moved with the forward-progress mend, the only one that changes fill entry allocation.
Mutants leave survivors
20 and 103, the same two mutants as before (103 was numbered 101 in the draw of cfddb01).

A test failure that only the gate-level simulation showed
---------------------------------------------------------

Sign-off's gate-level simulation of 6310193's synthesized netlist failed one run, ``+test=resets`` from random start
seed 3 (``core: iss_ready high while rst_n is low`` and three more ready outputs, at cycle 31701). The new sweep of
APB reads cut by ``rst_n`` dropped ``rst_n`` at 35,219.700 ns, a pclk edge plus a multiple of 0.5 ns, which was also a
rising edge of ``clk`` and ``clk_l2``. In zero-delay simulation the testbench then sampled the ready outputs before
the asynchronous reset had reached them. The testbench now keeps every ``rst_n`` change of that run 50 ps clear of a
``clk`` rising edge and adds falls 0.2 ns after each pclk edge of the handshake, the case that the interface names.
The synthesized netlist then passed every run from all four starts (``--only gatesim``; the final netlist's half of
the check had no database yet). The sweep reads 126 cut reads, 50 ending with ``pslverr`` and 76 completing with the
value from before the reset.

Run of 6310193
--------------

``make -j2 signoff`` of 6310193 in a fresh clone with an empty build folder, threads pinned as in the makefiles, on
a machine that held none of the earlier runs' build folders. The stages ran about twice as fast as in the run of
c6fb839.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min
     - 77,160 cells (75,936 at cfddb01)
   * - floorplan to detailed placement and scan stitching
     - 27 min
     - placed func at SS -27.6 ps, TNS -0.28 ns, hold +21.6 ps (ideal clocks); 54% utilization
   * - clock trees
     - 29 min
     - own clock tree check on the tree's database, placement estimates: ``clk`` skew 41.8 ps at SS, the four shift
       groups 854 to 869 ps of insertion against 800
   * - repairs after the tree, one mode and corner a step
     - 27 min
     - func at SS -15.5 ps after the setup repair; 1,493 hold cells in func
   * - global route and its repair
     - 11 min
     - no overflow; func at SS -114.3 ps before the repair, -36.1 ps in its session and -114.2 ps once routed again
       (TNS -6.26 ns), led by the tag parity error capture (``u_tag_ctrl.m2_row_error_line[19]``, 350 ps of slew at
       its D pin behind a buffer driving 36 fF) and store queue entry 18's data
   * - first detailed route, one pass, 12 threads
     - 23 min, 32.1 GB
     - 27,717 markers after the pass
   * - ECO stage, reports before the repairs
     - 
     - func at SS -129.4 ps on 681 endpoints (TNS -14.97 ns), 223 slew pins; hold at FF -36.8 ps (func) and -50.5 ps
       (capture)
   * - ECO repairs, every mode and corner, then the second func and capture rounds
     - 50 min
     - func at SS -129.4 ps to +5.8 ps in its first session, -126.6 ps to +11.2 ps in its second (TNS -0.79 ns
       before it); hold +10.0 ps at FF in every mode
   * - ECO check reports, changed nets on placement estimates
     - 
     - func at SS -17.9 ps on 22 endpoints (TNS -0.11 ns), hold +9.9 ps at FF, capture at SS +20.9 ps; no slew or
       capacitance pin over
   * - ECO route, every net from its guides, 12 threads
     - 101.8 min, 37.1 GB
     - 89,975 nets; 30,206 markers after the first pass, then 5,652, 4,325, 168, 1, 1 and 0 after the seventh

The working session ended while the swap step's five guard sessions ran, so the swap, finish, views, the signoff
command and the project's own scripts have not run on this layout, and none of its figures is signed off.
The ECO stage's final report of func at SS, run beside the guard sessions, read the routed database before the swaps:

.. code-block:: text

   final_func_ss      setup   -26.7 ps (TNS    -568.2, 81 endpoints)  hold    17.8 ps (TNS       0.0, 0 endpoints)  slew 7  capacitance 0

Against the run of c6fb839 at the same point (-33.9 ps on 69 endpoints, no slew pin), setup is 7.2 ps better and
seven pins are over the slew limit at SS. The other five final reports
had not run.
The clone and its build folder hold every stage so far, and ``make -j2 signoff`` there goes on from the first stage
whose inputs changed, since the stamps are content hashes. Not run on the mended design: the equivalence, crossing,
timing, layout and deck checks of the signoff command, gatesim on the final netlist, power and ir over the new
window, and every own script.

Swap step and slew buffers
--------------------------

The next session continued the run in the same clone and build folder (``make -j2 signoff`` after a pull of main,
which changed no flow input). The guard sessions and the swap step ran, then the finish and the views.

.. code-block:: text

   before:  SS setup -26.7 ps (TNS -568.2) hold 17.8 ps (TNS 0.0)
   after:  SS setup 14.9 ps (TNS 0.0) hold 17.8 ps (TNS 0.0)
   cells swapped: 822 (1 for slew), every wire kept, 1.2 min

The reports on the swapped database read func +14.9 ps at SS and +262.9 ps at FF, hold +6.6 ps at FF in func and
+4.2 ps at FF in capture and shift, and two pins over the slew limit at SS in every mode, both on one net
(``_039260_``: an AO221x2 in SLVT at x = 68.4 um drives 59 um to a NOR2x1 and a buffer at x = 127.4 um, 326.9 ps
against 320 ps). The swap step cannot mend it, since the driver is already the fastest and largest version of its
cell. The views' sessions read func +15.0 ps at SS.

A new step (flow/eco_slew.tcl, ``make eco-slew``) puts a BUFx6f beside the driver of each such net, legalizes it with
every other cell locked and routes only the buffer's two nets, every other net keeping its wires. On this database
the router's first pass met 685 markers with only those two nets to route, and its second pass stopped on DRT-1231
(a pin without an access point) after 53 minutes and 38.2 GB. The markers were not read. The same kept-wire route
met markers against the clock tree's nets before (flow/eco.tcl, KEPT WIRES), so the likely cause is the clock nets'
kept wires under their non-default rule, and the next attempt routes those nets again too, as the ECO route's
clean-up routes do. The step is not part of the finish until its route closes.

A ``make -n signoff`` in the clone started the signoff command for real, since a recipe line that names
``$(MAKE)`` runs under ``-n``, and that command ran 30 minutes on the swapped database before it was stopped. Its
partial lines are not used here. The signoff command has not run to its end on this layout, so nothing of it is
signed off. The own scripts that printed before the stop, on the final database from the swap step: utilization
58.17%, SLVT 2.22% of 89,410 cells, M7 reservation kept, shift stagger 2.285 ns at SS, shift IR drop 0.39% on each
rail, four-state reset check passed.

Sign-off of the mended layout
-----------------------------

A third session ran ``make -j2 signoff`` once more in the same clone and build folder after a pull of main at
1791550, which changed no flow input, so make went straight to the signoff command and the own scripts on the final
database from the swap step. The command took 4,122 s at 10 jobs.

.. code-block:: text

   SIGNOFF FAIL lsu (not signed off): 23 passed; failed: rtl, ir, slack, electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Setup and hold pass in every mode and corner. The slack check failed only because the pending row for capture hold
at FF no longer had a miss under it, and the row has left signoff/pending.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +14.9 ps
     - +182.0 ps
     - +265.0 ps
     - +19.2 ps
     - +13.2 ps
     - +6.6 ps
   * - capture and shift
     - +409.7 ps
     - +559.5 ps
     - +650.8 ps
     - +20.9 ps
     - +13.9 ps
     - +4.2 ps

Against the run of c6fb839 (setup +0.6 ps at SS after its swaps, capture hold -1.2 ps at FF), setup has 14.3 ps more
and hold is met everywhere. Clocks, sdc, constrained, exceptions, crossings, equiv, gatesim (24 runs on the final
netlist), drc, lvs, routing, grid, power and goals pass. Three checks miss:

- electrical: two pins over the slew limit at SS in every mode, both on ``_039260_`` (``_098543_/A`` 0.3269 ns and
  ``place10340/A`` 0.3268 ns against 0.32 ns), the net that the swap step left. The pending row for it was keyed
  ``slew/SS`` and matched none of the items (``slew/func/SS`` and so on), so it failed as well and is now keyed
  ``slew/*/SS``.
- ir: VDD 2.42% against 2.4% at the power of the dual_drain window (76.4 mW, 9,275 to 15,339 ns of the workload
  run), VSS 2.00%. The four worst nodes are the tag macros at x = 53.2 um (2.42%, 2.40%, 2.37% and 2.03%), which
  stand midway between the VDD bump columns at x 25 and 75 um and right under the VSS column at x 50, and every
  other instance reads 1.43% or less.
- rtl: 1,986 of 10,363 registers fail, 34 of them with a next state that differs from the RTL (entry 1 of
  lsu_cross_check, its flagged bits, and the miss control's ``entry_state[1]`` and ``oldest_line_valid``), the rest
  unmatched, and 324 registers of the RTL have no partner.

The rtl miss comes from the names of the flops, not from their logic. In the synthesis of 6310193, Yosys's
memory_share merged the write ports of lsu_cross_check's entry arrays into wide ports (``1_synth.log``, "Merging
ports 0, 1 (address 2'00)") and packed the four entries into two words of twice the width. The rtl check passed on
the netlist of c6fb839, whose log was not kept, so when this began is not known. The flops of entries 2 and 3 then carried the names
``entry_lq_id[1][*]``, ``entry_dw[1][*]`` and ``entry_bytes[1][*]``, which are entry 1's names in the RTL, so the
check paired each with the wrong register. The final netlist matches the synthesized one (equiv passes) and every
gate simulation run passes on it.

The own scripts: every one passes except the clock tree check, whose figures moved from the run of c6fb839 (``clk``
skew 79.2 ps at SS, ``shift_clk2`` insertion 816.1 ps) to ``clk`` skew 84.6 ps at SS and 74.1 ps at FF, ``shift_clk2``
skew 107.2 ps at SS and group insertions of 826.5 to 886.0 ps at SS against 800.

.. code-block:: text

   FAIL clock_tree clk skew 84.6 ps at SS; clk skew 74.1 ps at FF; shift_clk0 insertion 829.2 ps at SS; shift_clk1
        insertion 826.5 ps at SS; shift_clk2 skew 107.2 ps at SS; shift_clk2 insertion 886.0 ps at SS; shift_clk3
        insertion 860.8 ps at SS; group means 28.6 ps apart at SS
   PASS scan_link 1 paths from clk_l2 through the lockup latches to pclk, 1 under the max delay, worst slack 0.902 ns at SS
   PASS ir_drop_shift VDD 0.39%, VSS 0.39% at TT, 1.25 times 15.22 mW (limit 3.0%)

Changes for the next layout
---------------------------

Each miss gets a change in the flow, and the three go into one new layout together, since the synthesis change alone
needs one.

- Synthesis keeps every word of a register array apart, so no two words share a name. Its first form mapped the
  arrays to flops ahead of Yosys's synth (``memory -nowiden`` after ``proc``); a trial synthesis and floorplan of it,
  judged by ``signoff run --only rtl`` with the floorplan database in place of the final one, passed 7 of 7 items
  (77,431 cells against 77,160). That form met congestion in the global route (Run of c1eb1ed below), and the head
  now writes out synth's coarse steps with ``memory -nomap -nowiden`` in place of its memory pass. The same trial
  on it passed every item of the check (``7 of 8 items passed``, the eighth being the pending row with no miss
  under it; 18 of 33,530 compare points on random cycles), with 77,458 cells.
- The M8 straps stand at a 6 um pitch in place of 10 um, each 1.6 um wide (M8's widest wire is 2.0 um, and 1.6 um at
  a 5 um pitch would break its 1.0 um spacing to the other rail). M8 carries the current across from the VDD bump
  columns at x 25 and 75 um to the tag macros midway between them (M8 trial below).
- The slew buffer step routes only its buffers' nets and takes the nets of any markers left back to their guides for
  at most two clean-up routes. It runs on four threads, pinned, and the finish takes its database (Slew buffer step
  below).

Slew buffer step
----------------

Routing the clock tree's nets again around the kept wires did not help: the first pass had met 1,289 markers by 80%
of the die, and the trial was stopped. The router checks a kept wire against its net's non-default rule, so the
step now keeps the clock nets' wires without their rule for the route and gives the rule back after it. Run by hand
on the swapped database of this run (``FLOW_THREADS=4``, the count that make pins for the step):

.. code-block:: text

   before: setup 14.9 ps, hold 17.8 ps, 1 nets with a pin over the slew limit (_039260_)
   buffers: 1 BUFx6f_ASAP7_75t_L beside the drivers, 2 of their nets routed again, 260 clock nets kept
   route: 0 clean-up routes, 0 router markers, 47.3 min

The router's passes left 17, 3, 2 and 0 markers (14 M6 shorts and three cut spacings after the first), and the
session peaked at 32.8 GB. Sign-off's slack and electrical checks on its database (``--only slack,electrical``, the
database in place of the final one):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 440 s
           fail pending/slew/SS: nothing fails under the pending row lsu:electrical:slew/SS: remove the row
   FAIL  slack        69 of 70 items passed, 440 s
           fail pending/hold/capture/FF: nothing fails under the pending row lsu:slack:hold/capture/FF: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.014847 hold_slack_ns=0.004095

Both failures are pending rows of the tree that the check ran in, which had no miss under them. Every slew item
passes, setup is 0.1 ps lower and hold 0.1 ps lower than on the swapped database. The finish now takes its input from
this step. This layout was not finished again with it, so its sign-off figures above stand.

M8 trial
--------

Sign-off's power check cannot judge a placed database (on the next layout's placement it stopped with "extraction
found no routed net"). To judge the M8 pitch before a new layout, the final database of this run was given its grid again in a session of
its own: every VDD and VSS special wire and the M7 routing blockages were removed and the grid commands of
flow/pdn.tcl run once more, with the M8 pitch at 10 um (the grid as built) and at 6 um. M8 carries no signal, and the
other layers' straps come back where they were, so the signal wires stand as routed. Sign-off's power and ir checks
(``--only power,ir``, each database in place of the final one) then read:

.. list-table::
   :header-rows: 1

   * - grid
     - power
     - VDD drop
     - VSS drop
   * - as built (sign-off run above)
     - 76.4 mW
     - 2.42%
     - 2.00%
   * - built again, M8 at 10 um
     - 76.4 mW
     - 2.43%
     - 2.00%
   * - built again, M8 at 6 um
     - 76.5 mW
     - 2.05%
     - 1.75%

The grid built again at 10 um reads within 0.01 points of the one built by the flow, so the 6 um figures stand for
the change alone: 0.38 points less on VDD, 0.35 under the limit. These databases lack the finish's via trims at the
strap ends and the M7 blockages, and they were not checked for DRC, so the figures are estimates until the next
layout's sign-off. The session script was a trial and is not in the tree.

Run of c1eb1ed
--------------

A fresh clone of c1eb1ed (the three changes above, the slew step not yet in the finish) ran ``make -j2 signoff``
from an empty build folder. Its synthesis mapped every register array to flops ahead of Yosys's synth
(``memory -nowiden`` after ``proc``). It stopped in the global route's repair:

.. code-block:: text

   TIMING global_route SS  setup WNS -581.8 ps TNS -60165.1 ps  hold WNS -39.2 ps TNS -222.0 ps
   TIMING global_route FF  setup WNS -28.5 ps TNS -28.5 ps  hold WNS -55.0 ps TNS -1769.2 ps
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - stage
     - run of 6310193
     - run of c1eb1ed
   * - synthesis
     - 77,160 cells
     - 77,431 cells
   * - placed func WNS at SS (TNS)
     - -27.6 ps (-0.28 ns)
     - -33.2 ps (-0.41 ns)
   * - setup after the repairs that follow the tree
     - -15.5 ps
     - -41.1 ps
   * - global route
     - 4.2 min, no overflow; M3 66.3%, M2 55.4%
     - 29.1 min of extra iterations to clear its overflow; M3 68.8%, M2 57.0%
   * - func at SS after the global route
     - -114.3 ps
     - -581.8 ps
   * - the route after the repair
     - no overflow
     - 8 gcells over (up to 6 tracks), by the data macros

The worst path at the global route runs from the store queue's drain select (``u_stq.drain_select_q[18]``) to the
bank arbiter's drain tag, and 750 ps of it lie on one placement buffer's net (75.2 fF, 328 ps of slew), a net that
the router took round the congested channels. The M8 pitch leaves the signal layers alone (M7 capacity 386,840
against 386,893 tracks), so the synthesis is the likely cause, though that was not shown. The synthesis now keeps
synth's own steps and leaves out only the widening (``memory -nomap -nowiden`` in place of synth's memory pass),
and the next run judges it at the global route. It still gives 77,458 cells, not 6310193's 77,160, since the
unwidened ports take their own write logic. A clone of aa734dd started ``make -j2 signoff`` on the same build folder
and was in its global placement when the working session ended.
