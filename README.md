# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.
The block is **not signed off**. Release 1.0 (tag `v1.0`, commit 6deebe6) was built by one `make signoff` from a
clean checkout and ended `SIGNOFF FAIL`: func setup misses by 61 ps at SS, hold by up to 9 ps, clock slew on 33
pins, data slew on 81 pins, and the exceptions check reports the scan link exceptions as matching no path.

At 6310193 the RTL mends four design faults: a probe of a dirty victim that deadlocked behind a held writeback
acknowledge, a set with more lines in use than ways in which the oldest operation never completed, the first
doubleword of a two-pass load left unchecked between its passes, and an APB read cut by `rst_n` that ended OKAY with
the cleared word. Each has a test in the testbench that fails on the RTL before the mend (runs/design-faults-6310193.rst).
The workload run now also holds a phase of two loads a cycle with store drains and refills, whose window sets the
power for the functional IR drop check. All of this needs a new layout. One `make -j2 signoff` of 6310193 in a fresh clone with an empty
build folder (runs/design-faults-6310193.rst, Run of 6310193) had finished its ECO route and was in its swap step
when the working session ended, before its views and signoff command: placed func WNS -27.6 ps at SS, -114.2 ps
after the global route's repair, -17.9 ps on 22 endpoints in the ECO stage's check with hold +9.9 ps at FF, and no
router marker after the ECO route's seventh pass (30,206 after its first). Its routed database read func setup at SS -26.7 ps on 81 endpoints
(TNS -0.57 ns) with 7 pins over the slew limit and hold +17.8 ps, before the swap step. In the next session the
swap step (822 cells) took func setup at SS to +14.9 ps with hold +4.2 ps at FF in the test modes, and left two pins
over the slew limit on one net whose driver cannot be swapped faster; a step that buffers such nets (`make eco-slew`)
did not close its route, and the signoff command has not run to its end on this layout
(runs/design-faults-6310193.rst, Swap step and slew buffers). Until that run ends, every layout
figure in this file is of the RTL before the mends, and the targets table is not yet true of the mended design.
No ECO script or metal-change patch lies outside the flow: the ECO stage (flow/eco.tcl) is part of every build.

The latest whole run of the RTL before the mends is one `make -j2 signoff` of c6fb839, the head of main before the
guarded swap step, in a
fresh clone carried over two sessions on one build folder (runs/closure-passes.rst, Run of c6fb839, the head of
main). Its ECO route ended with no router marker and func setup at SS 33.9 ps short on the store queue's merge
select. The swap step then brought setup to +0.6 ps but took capture hold at FF to -1.2 ps on one data macro input,
and its signoff command could not pass: the slack check failed on that hold path (-1.191 ps, the flow's figure), and the run was stopped at the end of the working session, 106 minutes in, while the timing audits behind the clocks, sdc, constrained and exceptions checks were still running, so it printed no last line. Every project script passed except the clock tree check (`clk` skew
79.2 ps at SS against 60). The swap step has since been rewritten (12ceefa): it swaps by `replace_cell` on the
route's parasitics, so its own figures are exact, and leaves alone every cell under 15 ps of hold in any mode and
corner. Run by hand on that run's routed database it gave func setup +18.1 ps at SS with every worst hold figure
unchanged (runs/closure-passes.rst, Swap step by replace_cell, guarded for hold). The head of main has not been
through a whole run with it. An earlier trial of the old step on the routed database of eba5685 gave `SIGNOFF PASS
lsu: 27 passed` (same record, SLVT swaps on the routed database).

![routed block](runs/pictures/lsu_routed.png)

The routed block of the run of c6fb839 (runs/closure-passes.rst), drawn from its final database by
scripts/layout_picture.py (`make picture-routed`): data macros in two columns with the even half west, each pipe's
tag macros west of them, cells in blue (flops darker), fill left out.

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

Figures are from the run of c6fb839 (runs/closure-passes.rst, Run of c6fb839, the head of main) and from the
trial of the guarded swap step on its routed database (same record, Swap step by replace_cell, guarded for hold)
where the run column names them, from the run of eba5685 and its swap trial, the clean run of adde99c, the run of
d759528 with the ECO clock balance on, or release 1.0 at 6deebe6 (runs/release-1.0.rst) elsewhere. The RTL was frozen at bfbb363 and changed since for closure and, at 6310193, to mend four design faults
(doc/spec.rst, RTL freeze). The outline is fixed at a core of 143.424 x 229.500 um (32,916 um2) in a die of 146.664 x 232.740 um
(34,135 um2).

| target | specification | measured | run |
|---|---|---|---|
| clock, placed | `clk` 900 MHz (1.111 ns) at SS 0.63 V 100 C, 33 ps setup uncertainty, 5% OCV; WNS no worse than -55 ps at placement | func WNS **-27.6 ps**, TNS -0.28 ns, hold +21.6 ps (ideal clocks, placement parasitics) | run of 6310193, `place_timing_func.txt` of its detailed placement |
| setup | met at SS and FF in every mode | Run of 6310193 (mended RTL), before its ECO route: ECO check **-17.9 ps** at SS on 22 endpoints (TNS -0.11 ns), changed nets on placement estimates; capture and shift +420.8 ps at SS. Before the mends: guarded swap trial: func **+18.1 ps** at SS, +277.7 ps at FF, capture and shift +512.9 ps at SS. Run of c6fb839: routed **-33.9 ps** at SS on 69 endpoints (TNS -0.54 ns), **+0.6 ps** after its swaps; sign-off setup passed in every mode and corner. Swap trial of eba5685: sign-off slack passed, +25.3 ps. Earlier whole runs: eba5685 -22.3 ps, adde99c -12.3 ps, d759528 -18.9 ps, release 1.0 -60.9 ps | run of 6310193, ECO check reports; guarded swap trial and run of c6fb839, flow reports; runs of eba5685 |
| hold | closed in func and shift, at SS and FF, 8 ps uncertainty | Run of 6310193, ECO check: +9.9 ps at least (func FF), capture and shift +10.1 ps at FF. Before the mends: guarded swap trial: +0.1 ps at least (func FF), capture FF +3.8 ps, shift FF +8.6 ps, the routed figures unchanged. Run of c6fb839 after its swaps: **-1.2 ps** in capture at FF on 1 endpoint; sign-off slack failed on it (-1.191 ps). Swap trial of eba5685: sign-off hold passed, +2.7 ps at least. Run of d759528, clock balance on: **-27.2 ps** at FF on 75 endpoints | run of 6310193, ECO check reports; guarded swap trial and run of c6fb839, flow reports |
| load hit latency | at most 5 cycles | 5 (bench_hit_latency_cycles) | 6310193, sign-off `--only lock,design,bench,coverage,mutants` (runs/design-faults-6310193.rst); the same in release 1.0 |
| dual-load throughput | 95% of two loads a cycle | 100 (bench_dual_load_pct) | same |
| load and store throughput | 95% of two operations a cycle with whole aligned doubleword stores (a narrow store takes its half twice, which gives about two thirds of that rate) | 97.3 (bench_load_store_pct) at SQ_DEPTH 20; 96.9 before the mends | same |
| coverage | 90% of lines and branches | passes, tag parity logic excluded | same |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes; survivors 20 and 103 (101 before the mends) not visible at the ports; survivors 1 and 103 of release 1.0 caught by tests added after it (f363925) | same; runs/bench.rst |
| cells | about 50,000 placed, ceiling 100,000 | 77,160 synthesized at 6310193 (75,936 before the mends); 87,809 routed in the run of c6fb839 | run of 6310193, synthesis; run of c6fb839, `check-slvt-share` |
| outline | 1.6:1, west and east edges long, 50% starting utilization | core 143.42 x 229.50 um, aspect 1.600; 57.56% utilization routed | run of c6fb839, `check-utilization-outline` |
| pins | issue and results west, L2 east, APB and scan south | all on their edges, a buffer at every switching port; sign-off electrical port buffers pass | release 1.0 |
| routing layers | M1 to M7, one M7 track in three left free | run of 6310193: 0 router markers after the ECO route's seventh pass (30,206 in its first, 101.8 min at 12 threads), not yet through sign-off. Run of c6fb839: 0 after its seventh pass (28,379 in its first, 137.6 min), M7 reservation kept; sign-off drc, routing and lvs pass | run of 6310193, ECO route log; run of c6fb839, `check-m7-reservation` |
| port budgets | west 500 ps in, 555 ps out; L2 445 ps; APB and scan 4 ns | in the SDC by mode, counted from the mean clock arrival after the tree; sign-off sdc and constrained pass | release 1.0 |
| scan | full scan, 8 chains in 4 stagger groups within 10% | groups of 2,607, 2,606, 2,627 and 2,586 flops, chains of 1,291 to 1,314 flops, 5 lockup latches | release 1.0 |
| scan shift simulation | every chain shifts from test_mode rising | passes on the final netlist, every macro enable low in shift; on the views' netlist from the chain definitions in release 1.0 | run of c6fb839, `check-scan-chains`; release 1.0, `make views-scan-check` |
| four-state reset | no control output unknown after reset | passes on the final netlist | run of c6fb839, `check-reset-xcheck` |
| SLVT share | at most 25% of instances | 1.29% of 87,809 cells after 167 swaps, all from the ECO stage; the guarded step swapped 783 in its trial | run of c6fb839, `check-slvt-share`; guarded swap trial |
| shift stagger | 2 ns or more between groups at the flops | 2.303 ns at SS, 2.371 ns at FF (SPEF of the views) | run of c6fb839, `check-shift-stagger` |
| clock tree | clock-pin slew at most 60 ps at TT; the project's plan (doc/spec.rst, Clock trees) | `clk` skew **79.2 ps** at SS against 60 (55.6 ps at FF), `shift_clk2` insertion **816.1 ps** at SS against 800; `clk_l2` +3.4 ps from `clk`, group means within 10.6 ps; sign-off clocks had not reported when the run was stopped | run of c6fb839, `check-clock-tree` |
| static IR drop | 3% per rail at 1.25 times the worst mode's power (2.4% at the mode's own power in the limits) | func: sign-off ir over the workload run's phase of two loads a cycle with store drains and refills, `[power]` window `dual_drain_start_ns` to `dual_drain_end_ns` (9,275 to 15,339 ns at 6310193); no figure yet, since no layout of 6310193 has reached sign-off. Before the mends sign-off ir passed in func over the whole workload run, its drop not recorded. Shift: 0.39% VDD, 0.33% VSS | 6310193 bench; run of c6fb839, `check-ir-drop-shift` and sign-off ir |
| memory BIST | passes on the final netlist | passes in 5,121 cycles with the issue port held; a bit stuck in `u_data_w1_h0` fails that macro alone | release 1.0, `make bist-netlist`, `make bist-netlist-fault` |
| sign-off | SIGNOFF PASS at every mode and corner | 6310193 (the mended RTL): no layout has reached the signoff command yet; lock, design, bench, coverage and mutants pass, and gatesim on the synthesized netlist. Run of c6fb839 (before the mends): no verdict line, since the run was stopped at the end of the working session, during the timing audits. 21 checks passed, slack failed on capture hold at FF (-1.191 ps, 1 of 32,618 endpoints), 4 not applicable (lock, frozen, rebuilt, antenna); clocks, sdc, constrained, exceptions, goals and the rest had not reported. With slack failed, the run could not have passed. Swap trial of eba5685's routed database: SIGNOFF PASS, 27 passed, a trial on a database finished by hand | run of c6fb839; swap trial of eba5685 (runs/signoff.csv) |

Every miss stands in signoff/pending with its figure.

Closed:

- Four design faults, each with a test that fails on the RTL before its mend (6310193, runs/design-faults-6310193.rst):
  the probe deadlock behind a held writeback acknowledge, the livelock of a set with more lines in use than ways,
  the unchecked first doubleword of a two-pass load, and the APB read cut by `rst_n`. Sign-off's lock, design,
  bench, coverage and mutants checks pass on 6310193, and its gate-level simulation of the synthesized netlist passes
  every run from every start.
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

- Slew at SS on one net of the mended layout (`lsu:electrical:slew/SS`): 326.9 ps against 320 ps on two pins after
  the swap step of the run of 6310193; the slew buffer step (`make eco-slew`) did not close its route.
- The new layout of 6310193 and its sign-off in every mode and corner, with the guarded swap step (12ceefa), which
  no make run has used yet (its trial on the routed database of c6fb839 gave +18.1 ps at SS). On this machine a
  whole run takes about six hours to the signoff command and about two more for it, longer than a session, so it is
  carried over two sessions on one build folder. The README's targets table, the functional IR drop of each rail
  over the new power window, the picture and signoff/pending follow from that run.
- Capture hold at FF (`lsu:slack:hold/capture/FF` in signoff/pending): -1.191 ps on one data macro input in the
  run of c6fb839 (the RTL before the mends), made by the old swap step; +3.8 ps in the guarded step's trial on the
  same database.
- Func setup at SS before the swaps: the routed database of c6fb839 missed by 33.9 ps on 69 endpoints, led by the
  store queue's merge select into the entries' data, where the ECO repairs' check had read -14.2 ps and eba5685's
  netlist -22.3 ps routed. The head's synthesis places that select worse from the global route on (-57.0 ps after
  its repair against -33.7 ps); the cause was not looked at.
- The clock tree check (`clock_tree` in signoff/pending): `clk` skew 79.2 ps at SS against 60 and `shift_clk2`
  at 816.1 ps against 800 in the run of c6fb839. Its ends are store queue data flops behind gated subtrees and leaf
  buffers cloned by location, 540 to 572 ps at SS (479 of 8,350 pins above 540 ps), against miss control leaves at
  493 to 501 ps; the mean is 521 ps. Three attempts
  have missed it, so it stays listed with its best figure. The ECO stage's clock balance (`FLOW_ECO_CLOCK=1`) is off
  by default, since in the run of d759528 hold at FF missed by 27.2 ps below the nets that it split; routing only its
  own nets stopped on DRT-1231 (runs/closure-passes.rst, Clock balance with its nets routed alone, tried).
- Mutant survivors 20 and 103 (101 before the design fault mends; signoff/pending): not visible at the ports; `make macro-hold-rtl` catches 20.
- The ECO route's clean-up routes (85bb689) have not yet had markers to clean in a whole run.

The block is one flat level, so the flat timing check across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design, bench, coverage and mutants; the reference model's tests; the test clock and macro hold tests; the flow to global placement; the floorplan and scan target check and its fault case; sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make scan-stitch cts` | stagger groups, chains and scan_chains.json (the scan chain definitions), clock trees, timing repair |
| `make final` | global routing, the first pass of detailed routing (wires for the ECO stage to extract), the ECO stage (clock balance on the extracted first route with `FLOW_ECO_CLOCK=1`, repairs in every mode and corner, a full route from the updated guides, then SLVT swaps on the routed database), fill, 6_final.odb, .def, .v and .gds; `ECO=0` finishes from the detailed route, as release 1.0 did, and then needs the whole first route (`FLOW_FIRST_ROUTE_END_ITERATION=6`) |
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
