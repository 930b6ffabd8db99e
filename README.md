# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.
The block is **not signed off**. Release 1.0 (tag `v1.0`, commit 6deebe6) was built by one `make signoff` from a
clean checkout and ended `SIGNOFF FAIL`: func setup misses by 61 ps at SS, hold by up to 9 ps, clock slew on 33
pins, data slew on 81 pins, and the exceptions check reports the scan link exceptions as matching no path.
The latest whole run (runs/closure-passes.rst, Run of d759528) is one `make -j2 signoff` from an empty build folder: the
stages to the first route from d39ffbd, and the ECO stage onward from d759528 in a fresh clone on the same folder,
with the ECO stage's clock balance on. It ended `SIGNOFF FAIL` on grid, ir, routing and slack. The balance brought
`clk_l2` and the group clocks inside the plan, but the store queue nets that it changed were timed on placement
estimates until the ECO route, and hold at FF then missed by 27.2 ps on 75 endpoints. The grid and ir failures are
supply pins of its new cells, left unconnected, and routing fails on 4 router markers. The balance is therefore off
by default, which makes the flow the one of the clean run of adde99c with a second func repair round.
That run ended `SIGNOFF OPEN` with only setup open (-12.3 ps at SS), hold, slew and DRC closed, and clock_tree the
one own script failing. A clean run of eba5685, that default flow, was stopped after the ECO stage's repairs
because its route and sign-off could not end inside the session on a slower machine (runs/closure-passes.rst, Run
of eba5685, stopped after the ECO check): its repaired database read func setup +14.8 ps at SS and hold +9.6 ps at
least in every scene, the first check with no endpoint missing, but it was never routed or signed off. Since then
synthesis keeps no marks on the address adders after mapping, which makes it repeatable and changes the netlist,
so the head of main has not been through a whole run.

![routed block](runs/pictures/lsu_routed.png)

The routed block of the run of d759528 (runs/closure-passes.rst), drawn from its final database by
scripts/layout_picture.py (`make picture-routed`): data macros in two columns with the even half west, each pipe's tag macros west of them, cells in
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

Figures are from the clean run of adde99c (runs/closure-passes.rst, Clean run of adde99c), the flow that the head
of main runs by default, where the run column says so, from the run of d759528 (runs/closure-passes.rst, Run of
d759528, ECO clock balance on) where it names that run, and from the release 1.0 run at 6deebe6
(runs/release-1.0.rst) elsewhere. The RTL
was frozen at bfbb363 and changed since for closure (doc/spec.rst, RTL freeze). The outline is fixed at a core of
143.424 x 229.500 um (32,916 um2) in a die of 146.664 x 232.740 um (34,135 um2).

| target | specification | measured | run |
|---|---|---|---|
| clock, placed | `clk` 900 MHz (1.111 ns) at SS 0.63 V 100 C, 33 ps setup uncertainty, 5% OCV; WNS no worse than -55 ps at placement | func WNS **-30.1 ps**, TNS -0.54 ns (ideal clocks, placement parasitics) | fourth pass, 38cd86c (runs/closure-passes.rst); the release run writes no placed report |
| setup | met at SS and FF in every mode | func **-12.3 ps** at SS (23 of 22,101 endpoints, TNS -0.14 ns), met at TT and FF; capture and shift met (clean run of 5e7adc6: -68.9 ps; release 1.0: -60.9 ps); run of d759528: **-18.9 ps** on 31 endpoints; run of eba5685, before its route: +14.8 ps in the ECO stage's check, not a sign-off figure | clean run of adde99c and run of d759528, sign-off slack; run of eba5685, ECO check report |
| hold | closed in func and shift, at SS and FF, 8 ps uncertainty | closed in every mode and corner, +5.3 ps at least (capture at FF); run of d759528: **-27.2 ps** at FF on 75 endpoints in every mode, below store queue nets that the clock balance changed | clean run of adde99c and run of d759528, sign-off slack |
| load hit latency | at most 5 cycles | 5 (bench_hit_latency_cycles) | clean run of adde99c, sign-off bench (runs/signoff.csv); the same in release 1.0 |
| dual-load throughput | 95% of two loads a cycle | 100 (bench_dual_load_pct) | same |
| load and store throughput | 95% of two operations a cycle | 96.9 (bench_load_store_pct) at SQ_DEPTH 20 | same |
| coverage | 90% of lines and branches | passes, tag parity logic excluded | release 1.0, sign-off coverage |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes; survivors 1 and 103 caught by tests added after the release (f363925), 20 and 101 not visible at the ports | release 1.0, sign-off mutants; runs/bench.rst |
| cells | about 50,000 placed, ceiling 100,000 | 76,152 synthesized, 88,023 routed | clean run of adde99c, sign-off size and `check-slvt-share` |
| outline | 1.6:1, west and east edges long, 50% starting utilization | core 143.42 x 229.50 um, aspect 1.600; 57.66% utilization routed; sign-off goals pass | clean run of adde99c, `check-utilization-outline` |
| pins | issue and results west, L2 east, APB and scan south | all on their edges, a buffer at every switching port; sign-off electrical port buffers pass | release 1.0 |
| routing layers | M1 to M7, one M7 track in three left free | 0 router markers after the ECO route (28,648 in its first pass, 48.7 min at 12 threads), M7 reservation kept; sign-off drc and routing pass; run of d759528: **4** markers after six passes (31,516 in the first, 73.1 min), routing fails on them | clean run of adde99c and run of d759528, `check-m7-reservation` |
| port budgets | west 500 ps in, 555 ps out; L2 445 ps; APB and scan 4 ns | in the SDC by mode, counted from the mean clock arrival after the tree; sign-off sdc and constrained pass | release 1.0 |
| scan | full scan, 8 chains in 4 stagger groups within 10% | groups of 2,607, 2,606, 2,627 and 2,586 flops, chains of 1,291 to 1,314 flops, 5 lockup latches | release 1.0 |
| scan shift simulation | every chain shifts from test_mode rising | passes on the final netlist, every macro enable low in shift; on the views' netlist from the chain definitions in release 1.0 | clean run of adde99c, `check-scan-chains`; release 1.0, `make views-scan-check` |
| four-state reset | no control output unknown after reset | passes on the final netlist | clean run of adde99c, `check-reset-xcheck` |
| SLVT share | at most 25% of instances | 1.15% of 88,023 cells, all from the ECO repairs | clean run of adde99c, `check-slvt-share` |
| shift stagger | 2 ns or more between groups at the flops | 2.303 ns at SS, 2.370 ns at FF (SPEF of the views) | clean run of adde99c, `check-shift-stagger` |
| clock tree | clock-pin slew at most 60 ps at TT; the project's plan (doc/spec.rst, Clock trees) | slew 41.4 ps at TT at most, 0 of 10,448 pins over (clean run of 5e7adc6: 102.5 ps); `clk` skew **75.4 ps** at SS and **62.5 ps** at FF against 60, `shift_clk2` insertion **809.6 ps** against 800, group means **32.9 ps** apart at SS against 20, `clk_l2` mean **+10.2 ps** from `clk` at SS against 10; data macro clocks +44.6 ps (SS) and +26.4 ps (FF) after `clk`, inside their window. Run of d759528, clock balance on: `clk` skew **72.8 ps** at SS and **60.7 ps** at FF, `shift_clk3` insertion **802.1 ps**, group means 8.7 ps apart and `clk_l2` +7.3 ps (SS) and -7.9 ps (FF), which pass | clean run of adde99c and run of d759528, sign-off clocks and `check-clock-tree` |
| static IR drop | 3% per rail at 1.25 times the worst mode's power | shift: 0.39% VDD, 0.33% VSS; sign-off ir passes in func | clean run of adde99c, `check-ir-drop-shift` and sign-off ir |
| memory BIST | passes on the final netlist | passes in 5,121 cycles with the issue port held; a bit stuck in `u_data_w1_h0` fails that macro alone | release 1.0, `make bist-netlist`, `make bist-netlist-fault` |
| sign-off | SIGNOFF PASS at every mode and corner | **SIGNOFF OPEN**, 26 checks passing, slack open (func setup at SS); the run's own verdict was SIGNOFF FAIL on the two stale slew rows, which then left signoff/pending. Run of d759528: **SIGNOFF FAIL**, 23 passed, failed grid, routing, ir and slack | clean run of adde99c, signoff command run again at a76652a on its database; run of d759528 |

Every miss stands in signoff/pending with its figure.

Closed:

- Clock slew (41.4 ps at most at TT), data slew and capacitance, and hold in every mode and corner, in the clean
  run of adde99c. Its stages took 164 minutes (first detailed route one pass, routes on 12 threads, the signoff
  command beside the own scripts), against 7.2 hours for the clean run of 5e7adc6.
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

- Func setup at SS: -12.3 ps on 23 endpoints in the clean run of adde99c (sign-off), -9.6 ps on 17 in the flow's
  own final report. The paths left are an input of the west ports into the load queue's id compare (500 ps of
  budget, then 487 ps), `u_tag_ctrl.m2_error_line` into the store queue's `m2_select_q` (a hold buffer shared with a
  short path sits on its launching flop), the BIST run flag into a data macro, and `m2_select_q` into the entries'
  merge. The ECO route now keeps the repairs' figure (-8.5 ps repaired, -9.6 ps routed), since the repairs read
  placement estimates of the nets that they changed (runs/closure-passes.rst, ECO repairs and the nets they
  change). Four whole runs have missed it: release 1.0 (-60.9 ps), 5e7adc6 (-68.9 ps), adde99c (-12.3 ps) and
  d759528 (-18.9 ps).
  The second func round (1c51eb7) read +13.3 ps on adde99c's repaired database, but in the run of d759528 the
  check after it read -12.1 ps and sign-off -18.9 ps, worst from the input `iss_sq_id[8]` into
  `u_issue.a_pipe0_older` through a hold buffer on the port. In the clean run of eba5685 (balance off) the check
  read +14.8 ps with no endpoint missing; that run was stopped before its route.
- The clock tree check: `clk` skew 75.4 ps at SS and 62.5 ps at FF against 60, `shift_clk2` insertion 809.6 ps
  against 800, group means 32.9 ps apart at SS against 20, `clk_l2` mean +10.2 ps from `clk` against 10 (clean run
  of adde99c). The ECO stage's clock balance (`FLOW_ECO_CLOCK=1`, runs/closure-passes.rst, Clock balance on the
  routed database) closed the group means and `clk_l2` in the run of d759528. `clk` still read 72.8 ps once routed
  against 39.8 ps estimated, and `shift_clk3` 802.1 ps, because the nets that it splits are timed on placement
  estimates until the ECO route. The same cause left hold at FF 27.2 ps short there, so the balance is off by
  default until those nets are routed before the repairs.
- The run of d759528's grid and ir failures (supply pins of the balance's new cells left unconnected, now tied
  before the dont_touch marks go back) and its 4 router markers. Not yet run again.
- Synthesis was not repeatable: the order of 48 alias buffers in the address generators changed from run to run,
  and with it placement and every later figure. With the adders' keep marks taken off after mapping, three runs
  wrote byte-identical netlists, 228 cells fewer, and a SAT proof finds the old and new address generators equal
  (runs/closure-passes.rst, Synthesis differs from run to run). That netlist has only been placed once: func WNS
  -68.7 ps at SS (TNS -8.91 ns) against -55.3 ps (-1.51 ns) for eba5685's, worst from `u_tag_ctrl.write_ways[2]`,
  not from the address generators; no later stage has run on it.
- The ECO route's clean-up routes, which route the nets of any markers left again, now run in the default flow too
  (the run of d759528 ended with 4 markers); they have not yet had markers to clean in a whole run.
- Routing only the clock balance's own nets, every other wire kept, stopped on pins without an access point
  (DRT-1231) in two tries, so the balance still has no routed figure of its own (runs/closure-passes.rst, Clock
  balance with its nets routed alone, tried).
- A later capture of the store queue entries' data registers (a chain at each entry's data clock gate, 40 ps) was
  tried to global route only: -76.6 ps against -64.8 ps there, with the entries' worst endpoint at -62.3 against
  -64.8 ps. It is not in the flow.

The block is one flat level, so the flat timing check across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design, bench, coverage and mutants; the reference model's tests; the test clock and macro hold tests; the flow to global placement; the floorplan and scan target check and its fault case; sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make scan-stitch cts` | stagger groups, chains and scan_chains.json (the scan chain definitions), clock trees, timing repair |
| `make final` | global routing, the first pass of detailed routing (wires for the ECO stage to extract), the ECO stage (clock balance on the extracted first route with `FLOW_ECO_CLOCK=1`, repairs in every mode and corner, then a full route from the updated guides), fill, 6_final.odb, .def, .v and .gds; `ECO=0` finishes from the detailed route, as release 1.0 did, and then needs the whole first route (`FLOW_FIRST_ROUTE_END_ITERATION=6`) |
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
