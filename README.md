# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.
The block is **not signed off**. The latest whole run is one `make -j2 signoff` of 6310193, the RTL that mends
four design faults, in a fresh clone with an empty build folder, carried over three working sessions
(runs/design-faults-6310193.rst). It ended
`SIGNOFF FAIL lsu (not signed off): 23 passed; failed: rtl, ir, slack, electrical`. Setup and hold are met in every
mode and corner, func setup by 14.9 ps at SS and hold by 4.2 ps at FF in capture and shift. Four items failed:

- Two pins on one net are over the slew limit at SS (0.3269 ns against 0.32 ns), and the net's driver is already the
  strongest version of its cell.
- The functional IR drop on VDD reads 2.42% against 2.4% on the tag macros, over the workload run's phase of two loads
  a cycle with store drains and refills.
- The rtl check paired the wrong flops, because synthesis packed two entries of the two-pass load check into one word
  and gave entries 2 and 3 the names of entry 1. The final netlist matches the synthesized one, and every gate
  simulation run passes on it.
- In slack, a pending row left from an earlier layout had no miss under it.

Of the project's own scripts only the clock tree check fails (`clk` skew 84.6 ps at SS against 60).

The head of main changes three things for the next layout, which has not been built: synthesis keeps the words of
register arrays apart, so every flop keeps its own word's name (flow/synth.tcl); the M8 straps stand at a 6 um pitch in
place of 10 um, to carry more current across from the bump columns to the tag macros (on this layout's routed
database with its grid built again, VDD 2.05% and VSS 1.75%); and the finish now comes from
a slew buffer step after the swaps (flow/eco_slew.tcl), which on the swapped database of 6310193 put one buffer on the
slow net, routed it with no marker, and left no pin over the slew limit in sign-off's electrical check (setup +14.8 ps,
hold +4.1 ps in sign-off's slack check on that database). A first run with these changes (c1eb1ed) stopped in its
global route's repair on congestion, with a first form of the synthesis change that has been replaced since
(runs/design-faults-6310193.rst, Run of c1eb1ed).
No ECO script or metal-change patch lies outside the flow: the ECO stage (flow/eco.tcl) is part of every build.

![routed block](runs/pictures/lsu_routed.png)

The routed block of the run of 6310193, drawn from its final database by scripts/layout_picture.py (`make
picture-routed`): data macros in two columns with the even half west, each pipe's tag macros west of them, cells in
blue (flops darker), fill left out.

## Release 1.0

| item | state |
|---|---|
| commit | 6deebe6, tag `v1.0` |
| run | `make -j2 signoff` in a fresh clone with an empty build folder, 12,695 s; record in runs/release-1.0.rst |
| verdict | `SIGNOFF FAIL lsu (not signed off): 23 passed; failed: exceptions; open: slack, clocks, electrical` |
| own scripts | 7 of 8 pass; clock_tree fails (`clk` skew 105.0 ps at SS against 60) |
| signed off | nothing as a whole; the passing checks are listed in the record |
| rebuild | `git checkout v1.0 && make signoff` (threads are pinned in the makefiles) |

Open items of release 1.0, each a row of signoff/pending at `v1.0`:

| pending row | figure in release 1.0 |
|---|---|
| `lsu:slack:setup/*` | func -60.9 ps at SS on 412 endpoints (TNS -4.65 ns), store queue drain select into the data macros' write data |
| `lsu:slack:hold/*` | func -8.9 ps at FF (49 endpoints), capture and shift -6.9 ps at SS and -6.4 ps at FF (up to 47 endpoints) |
| `lsu:electrical:slew/*` | 81 pins over 0.32 ns at SS (worst 0.402 ns), 23 at TT and FF |
| `lsu:clocks:slew/*` | 68.3 ps at TT on 33 of 10,448 clock pins |
| `lsu:exceptions:paths` | the check finds no path under the scan link exceptions, written through the lockup latch outputs; written from the latches' clock pins after the release, they pass, and the row has left signoff/pending |
| `clock_tree` (own script) | `clk` skew 105.0 ps at SS and 82.5 ps at FF, group means 29.3 ps apart, two group insertions just over 800 ps |

Release 1.0 finished from the detailed route, because the ECO stage's route step then met about 1.5 million router
markers. After the release the ECO route routes every net again from the updated guides. On release 1.0's routed
database it closed hold and slew and brought func setup to -13.6 ps on 22 endpoints (signoff `--only
slack,electrical`), and `make final` now finishes from it; the hold and slew rows left signoff/pending then, and
the clean run of 5e7adc6 brought a data slew row back (5 pins at SS), which left again after the clean run of
adde99c. That database is not a release
(runs/closure-passes.rst, ECO stage on release 1.0).

## Targets and measured results

Figures are from the run of 6310193 (runs/design-faults-6310193.rst), the RTL of commit 6310193 built by the flow of
6310193 to the ECO route, of f3c1dae for the swap step, finish and views, and judged at 1791550: its signoff command
(Sign-off of the mended layout) and own scripts on the final database from the swap step, and its flow reports where
the run column says so.
Rows that name release 1.0 at 6deebe6 (runs/release-1.0.rst) were not measured again. The RTL was frozen at bfbb363
and changed since for closure and, at 6310193, to mend four design faults (doc/spec.rst, RTL freeze). The outline is
fixed at a core of 143.424 x 229.500 um (32,916 um2) in a die of 146.664 x 232.740 um (34,135 um2).

| target | specification | measured | run |
|---|---|---|---|
| clock, placed | `clk` 900 MHz (1.111 ns) at SS 0.63 V 100 C, 33 ps setup uncertainty, 5% OCV; WNS no worse than -55 ps at placement | func WNS **-27.6 ps**, TNS -0.28 ns, hold +21.6 ps (ideal clocks, placement parasitics) | run of 6310193, `place_timing_func.txt` of its detailed placement |
| setup | met at SS and FF in every mode | func **+14.9 ps** at SS, +182.0 ps at TT, +265.0 ps at FF; capture and shift +409.7 ps at SS. The routed database read -26.7 ps at SS on 81 endpoints before the swap step (822 cells) | run of 6310193, sign-off slack; ECO stage final report |
| hold | closed in func and shift, at SS and FF, 8 ps uncertainty | func +19.2 ps at SS, +13.2 ps at TT, **+6.6 ps** at FF; capture and shift +20.9 ps at SS, +13.9 ps at TT, **+4.2 ps** at FF | run of 6310193, sign-off slack |
| slew and capacitance | within the Liberty limits, 320 ps of data slew at SS | **2 pins over** at SS in every mode, both on one net (0.3269 ns against 0.32 ns); capacitance and clock slew pass | run of 6310193, sign-off electrical and clocks |
| load hit latency | at most 5 cycles | 5 (bench_hit_latency_cycles) | run of 6310193, sign-off bench; the same in release 1.0 |
| dual-load throughput | 95% of two loads a cycle | 100 (bench_dual_load_pct) | same |
| load and store throughput | 95% of two operations a cycle with whole aligned doubleword stores (a narrow store takes its half twice, which gives about two thirds of that rate) | 97.3 (bench_load_store_pct) at SQ_DEPTH 20 | same |
| coverage | 90% of lines and branches | passes, tag parity logic excluded | same |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes; survivors 20 and 103, not visible at the ports | same; runs/bench.rst |
| cells | about 50,000 placed, ceiling 100,000 | 77,148 synthesized (sign-off's count), 89,410 routed | run of 6310193, sign-off size and `check-slvt-share` |
| outline | 1.6:1, west and east edges long, 50% starting utilization | core 143.42 x 229.50 um, aspect 1.600; 58.17% utilization routed | run of 6310193, `check-utilization-outline` |
| pins | issue and results west, L2 east, APB and scan south | all on their edges, a buffer at every switching port; sign-off electrical port items pass | run of 6310193 |
| routing layers | M1 to M7, one M7 track in three left free | 0 router markers after the ECO route's seventh pass (30,206 after its first, 101.8 min at 12 threads); M7 reservation kept; sign-off drc, routing and lvs pass | run of 6310193, ECO route log, `check-m7-reservation` |
| port budgets | west 500 ps in, 555 ps out; L2 445 ps; APB and scan 4 ns | in the SDC by mode, counted from the mean clock arrival after the tree; sign-off sdc, constrained and exceptions pass | run of 6310193 |
| scan | full scan, 8 chains in 4 stagger groups within 10% | groups of 2,607, 2,606, 2,627 and 2,586 flops, chains of 1,291 to 1,314 flops, 5 lockup latches | release 1.0 |
| scan shift simulation | every chain shifts from test_mode rising | passes on the final netlist, every macro enable low in shift | run of 6310193, `check-scan-chains` |
| four-state reset | no control output unknown after reset | passes on the final netlist | run of 6310193, `check-reset-xcheck` |
| SLVT share | at most 25% of instances | 2.22% of 89,410 cells, all from the ECO stage and its swap step | run of 6310193, `check-slvt-share` |
| shift stagger | 2 ns or more between groups at the flops | 2.285 ns at SS, 2.363 ns at FF (SPEF of the views) | run of 6310193, `check-shift-stagger` |
| clock tree | clock-pin slew at most 60 ps at TT; the project's plan (doc/spec.rst, Clock trees) | sign-off clocks pass (45 items). Own check: `clk` skew **84.6 ps** at SS against 60 (74.1 ps at FF), `shift_clk2` skew 107.2 ps at SS, group insertions **826.5 to 886.0 ps** at SS against 800, group means 28.6 ps apart | run of 6310193, sign-off clocks and `check-clock-tree` |
| static IR drop | 3% per rail at 1.25 times the worst mode's power (2.4% at the mode's own power in the limits) | func, at 76.4 mW over the workload run's dual_drain window (9,275 to 15,339 ns): VDD **2.42%**, VSS 2.00%, worst on the tag macros. The same database with its grid built again and M8 at the head's 6 um pitch: VDD 2.05%, VSS 1.75% (a trial, not signed off). Shift, at 1.25 times 15.22 mW: VDD 0.39%, VSS 0.39% | run of 6310193, sign-off power and ir; `check-ir-drop-shift` |
| memory BIST | passes on the final netlist | passes in 5,121 cycles with the issue port held; a bit stuck in `u_data_w1_h0` fails that macro alone | release 1.0, `make bist-netlist`, `make bist-netlist-fault` |
| sign-off | SIGNOFF PASS at every mode and corner | **SIGNOFF FAIL** lsu (not signed off): 23 passed; failed: rtl, ir, slack, electrical (slack only on a stale pending row); not applicable: lock (the clone had no lock to compare), frozen, antenna, rebuilt, levels, faults, record | run of 6310193 (runs/signoff.csv) |

Every miss stands in signoff/pending with its figure.

Closed:

- Four design faults, each with a test that fails on the RTL before its mend (6310193, runs/design-faults-6310193.rst):
  the probe deadlock behind a held writeback acknowledge, the livelock of a set with more lines in use than ways,
  the unchecked first doubleword of a two-pass load, and the APB read cut by `rst_n`. In the run of 6310193
  sign-off's bench, coverage, mutants, equiv and gatesim (every run on the final netlist) pass.
- A store that flags a younger load of other bytes in its doubleword fails test=store_merge, on either pipe
  (runs/bench.rst, Byte overlap in the load queue's ordering check).
- Setup and hold in every mode and corner on the layout of 6310193, with the guarded swap step (12ceefa). The
  capture hold miss of c6fb839 (-1.191 ps at FF) is gone (+4.2 ps), and its pending row has left.
- The interface, specification and integration notes state the cases that a verifier meets, each checked against the
  RTL: presetn and rst_n release edges, SQ id allocation, the APB offsets, the micro-TLB pointer and BIST, the
  narrow-store throughput, result fields, flags after a flush, drain report order, BIST status bits, and a probe's
  `l2_rsp_ready` and acknowledge.
- Clock slew (41.4 ps at most at TT), data slew and capacitance, and hold in every mode and corner, in the clean
  run of adde99c. Its stages took 164 minutes (first detailed route one pass, routes on 12 threads, the signoff
  command beside the own scripts), against 7.2 hours for the clean run of 5e7adc6.
- In the run of eba5685, clock balance off: hold in every mode and corner, no router marker after the ECO route,
  and the sign-off grid, ir, drc, lvs, routing and equiv checks on the routed database. The d759528 rows for hold,
  supply pins, IR drop and router markers have left signoff/pending.
- Specification, interface, design review and integration notes in doc/; the two protocol models and their runs.
- Full-size RTL at SQ_DEPTH 20 with its closure changes: `pready` gated in reset, scan enables retimed 2.5 ns from
  every group edge, macros held off in shift, the issue-port adders kept in structure. Bench, coverage, mutants and
  every gate simulation run pass.
- The flow by `make`, from a clean checkout to GDS and every hand-off view: fixed outline, port buffers, cell
  padding, scan stitching with large gate banks split across groups, clock trees by plan, timing repair one mode
  and corner a step, repair at global route, routing with no marker, fill and GDS.
- Capture setup, port buffers, capacitance, the router markers, the sign-off rtl and sdc checks, the `pready` reset
  failure and the test=tlb gate simulation run are closed in release 1.0. The issue-port path into the A register,
  which set func setup in the earlier passes (-119 ps), misses by 19.9 ps in release 1.0 (a timing session of our
  own on its database and SPEF).
- The project's own checks fail on their cases in tests/cases/ (`make check-fault`, scan-sim-fault,
  reset-xcheck-fault). After release 1.0 the IR drop check has a case that it fails on this grid (VDD 4.41% against
  3%, rails between the tag macro pairs fed at one end), and its old 38 um case stays as an input within the limit
  (runs/closure-passes.rst, Fault case of the shift IR drop check).
- The scan link exceptions: written from the lockup latches' clock pins, they match the link's path and the
  exceptions check passes on the ECO database from release 1.0 (runs/closure-passes.rst, Scan link exceptions).
- The ECO route's 1.5 million markers: the repair sessions' in-database extraction dropped the routed wires'
  patch shapes. The repairs now take their SPEF from a session that writes no database (runs/closure-passes.rst,
  Cause of the ECO route's markers).

Open:

- Slew at SS on one net (`lsu:electrical:slew/*/SS`): two pins at 0.3269 ns against 0.32 ns in the run of 6310193.
  The slew buffer step closes it on that run's swapped database (runs/design-faults-6310193.rst, Slew buffer step),
  and the next layout finishes from that step.
- Functional IR drop on VDD (`lsu:ir:drop/VDD`): 2.42% against 2.4% on the tag macros in the run of 6310193. The M8
  straps now stand at a 6 um pitch, which read 2.05% on that database with its grid built again
  (runs/design-faults-6310193.rst, M8 trial); no layout has been built with them.
- The rtl check (`lsu:rtl:registers`): flops named after widened memory words in the synthesis of 6310193. Synthesis
  now leaves the widening out, and the check passes on its netlist at the floorplan. A first form, which mapped every
  array ahead of synth, met congestion in the global route's repair of the run of c1eb1ed (func -581.8 ps at SS on a
  detoured net); the present form has not yet been routed.
- The next layout, with the three changes above, and its sign-off in every mode and corner. On this machine a whole
  run takes about six hours to the signoff command and about 70 minutes for it, longer than a working session, so it
  is carried over two sessions on one build folder.
- Func setup at SS before the swaps: -26.7 ps on 81 endpoints on the routed database of 6310193 and -33.9 ps on
  that of c6fb839, which the swap step closes. The cause of the loss from the ECO stage's check to the route was not
  looked at.
- The clock tree check (`clock_tree` in signoff/pending): `clk` skew 84.6 ps at SS against 60 and group insertions of
  826.5 to 886.0 ps at SS against 800 in the run of 6310193. Its ends are store queue data flops behind gated
  subtrees and leaf buffers cloned by location, against miss control leaves. Three attempts have missed it, so it
  stays listed with its best figure (the clean run of adde99c, 75.4 ps). The ECO stage's clock balance
  (`FLOW_ECO_CLOCK=1`) is off by default, since in the run of d759528 hold at FF missed by 27.2 ps below the nets that
  it split; routing only its own nets stopped on DRT-1231 (runs/closure-passes.rst, Clock balance with its nets routed
  alone, tried).
- Mutant survivors 20 and 103 (signoff/pending): not visible at the ports; `make macro-hold-rtl` catches 20.
- The bench counts no violation of a two-pass load whose first doubleword shares no byte with an older store, so a
  byte compare of `lsu_cross_check` that flags too much passes every run (runs/bench.rst, Byte overlap in the load
  queue's ordering check).
- The ECO route's clean-up routes (85bb689) have not yet had markers to clean in a whole run.

The block is one flat level, so the flat timing check across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design, bench, coverage and mutants; the reference model's tests; the test clock and macro hold tests; the flow to global placement; the floorplan and scan target check and its fault case; sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make scan-stitch cts` | stagger groups, chains and scan_chains.json (the scan chain definitions), clock trees, timing repair |
| `make final` | global routing, the first pass of detailed routing (wires for the ECO stage to extract), the ECO stage (clock balance on the extracted first route with `FLOW_ECO_CLOCK=1`, repairs in every mode and corner, a full route from the updated guides, then SLVT swaps on the routed database), a buffer on each net still over its slew limit, fill, 6_final.odb, .def, .v and .gds; `ECO=0` finishes from the detailed route, as release 1.0 did, and then needs the whole first route (`FLOW_FIRST_ROUTE_END_ITERATION=6`) |
| `make views` | hand-off views in build/flow/views: GDS, abstract LEF, netlist, Liberty and SPEF for SS and FF, SDC by mode, scan chain definitions (doc/integration.rst) |
| `make views-scan-check`, `make views-compare` | the chain definitions shifted through the netlist of the views; the Liberty models timed against the flat block |
| `make bist-netlist`, `make bist-netlist-fault` | memory BIST over APB on the final netlist, and with a bit stuck in one macro |
| `make test-clock-rtl`, `make macro-hold-rtl` | the scan enable retiming of lsu_test_clock alone, and the macro enable checker in the scan test (both in CI) |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project's own scripts |
| `make check-fault` | each own sign-off script on its bad input, which it must fail, and the inputs within a limit, which it must pass; every pair runs |
| `make check-scan-link` | the clk_l2 to pclk scan link in func at SS, timed under the SDC's max delay (one of the own scripts) |
| `make model` | the two Murphi models with every checking run and every broken-rule run (outside CI; needs rumur) |
| `make picture`, `make picture-routed` | redraw the placed and the routed layout pictures |

`build/` is a link to a folder under /var/cache on the development machines; a fresh checkout creates it as a plain
folder. Each flow stage reruns when the content of its inputs changes.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, KLayout with its Python module, Verilator, Icarus Verilog, Python 3 with
pytest, and rumur (Debian package, for `make model`). The kit is the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | the self-checking bench |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC by mode (func, capture, shift) and the flow's own |
| flow/ | one Tcl script per stage, settings by stage |
| scripts/ | the project's own checks and simulations, GDS streaming, the layout picture |
| signoff/ | the sign-off configuration, the locked limits and signoff/pending |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |
| tests/ | the reference model's tests and the test inputs of the own checks |
