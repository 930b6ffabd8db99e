# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.

![routed block](runs/pictures/lsu_routed.png)

The second routed pass of the frozen RTL (bfbb363, flow 600bcd0, runs/routed-bfbb363.rst), drawn from its final
database by scripts/layout_picture.py: data macros in two columns with the even half west, each pipe's tag macros
west of them, cells in blue (flops darker), fill left out.

## Targets and measured results

The RTL is frozen at commit bfbb363 (doc/spec.rst, RTL freeze). Its outline at 50% utilization is a core of
143.424 x 229.500 um (32,916 um2) in a die of 146.664 x 232.740 um (34,135 um2).

| target | specification | measured | run |
|---|---|---|---|
| clock, placed | `clk` 900 MHz (1.111 ns) at SS 0.63 V 100 C, 33 ps setup uncertainty, 5% OCV; WNS no worse than -55 ps at placement | func WNS **-28.7 ps**, TNS -0.30 ns (ideal clocks, placement parasitics) | bfbb363, runs/timing-round-three.rst |
| clock, after the tree | setup met at SS and FF in every mode | func **-91 ps** at SS (602 endpoints, issue port into the A register), met at TT and FF; capture **-503 ps** at SS on the group 3 scan enable | second routed pass: bfbb363, flow 600bcd0, signoff run at 3ba3e5f (runs/routed-bfbb363.rst) |
| hold | closed in func and shift, at SS and FF, 8 ps uncertainty | func **-15 ps** (237 endpoints at FF), shift -15 ps (84 at FF), capture -74 ps (346 at SS); no repair after routing | same |
| load hit latency | at most 5 cycles | 5 (bench_hit_latency_cycles) | 4176a56, `make ci-bench` |
| dual-load throughput | 95% of two loads a cycle | 100 (bench_dual_load_pct) | same |
| load and store throughput | 95% of two operations a cycle | 96.9 (bench_load_store_pct) at SQ_DEPTH 20 | same |
| coverage | 90% of lines and branches | 99.19% of lines, 98.74% of branches, tag parity logic excluded | same |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | 27 of 30, 18 of 20 | same |
| cells | about 50,000 placed, ceiling 100,000 | 75,951 synthesized, 77,183 placed, 84,851 routed (tree, repair, 2,165 hold cells, scan enable chains) | bfbb363, runs/timing-round-three.rst, runs/routed-bfbb363.rst |
| outline | 1.6:1, west and east edges long, 50% starting utilization | core 143.424 x 229.500 um, aspect 1.600; 56.52% utilization routed | `make check-utilization-outline` on the second routed pass |
| pins | issue and results west, L2 east, APB and scan south | all on their edges | a4507b1, `make ci-floorplan` |
| routing layers | M1 to M7, one M7 track in three left free | 1 router marker left (M3 spacing to a VDD rail) after 7 passes, 922,494 um; M7 reservation kept; sign-off drc passes on its 72-window sample, routing fails on that marker. The first pass routed with 0 markers | second routed pass: bfbb363, flow 600bcd0, signoff run at 3ba3e5f (runs/routed-bfbb363.rst) |
| port budgets | west 500 ps in, 555 ps out; L2 445 ps; APB and scan 4 ns | in the SDC by mode, counted from the mean clock arrival after the tree; sign-off's early sdc check passes | a4507b1, `make ci-early` |
| scan | full scan, 8 chains in 4 stagger groups within 10% | groups of 2,624, 2,746, 2,523 and 2,601 flops (8.8% apart), chains of 1,261 to 1,371 flops, 4 lockup latches | bfbb363 with the flow of a4507b1, runs/layout-bfbb363.rst |
| scan shift simulation | every chain shifts from test_mode rising | passes on the final netlist | `make check-scan-chains` (scripts of 95b5cd8) on the second routed pass |
| four-state reset | no control output unknown after reset | passes on the final netlist | `make check-reset-xcheck`, same |
| SLVT share | at most 25% of instances | 0.00% of 84,851 cells | `make check-slvt-share`, same |
| shift stagger | 2 ns or more between groups at the flops | 2.002 ns at SS between groups 2 and 3, 2.207 ns at FF (SPEF of the views); 1.946 ns in the first pass | `make check-shift-stagger`, same |
| static IR drop | 3% per rail at 1.25 times the worst mode's power | shift: 0.38% VDD, 0.32% VSS; sign-off ir passes in func | `make check-ir-drop-shift` and sign-off ir, same |
| memory BIST | passes on the final netlist | the `bist` run on the final netlist reports only the `pready` reset error below (sign-off gatesim) | runs/routed-bfbb363.rst |
| sign-off | SIGNOFF PASS at every mode and corner | **SIGNOFF FAIL** on the second routed pass: slack, electrical, routing, crossings, sdc and constrained fail, gatesim, rtl and clocks stay open in signoff/pending; lvs, drc, equiv, bench, coverage, mutants, power, ir, grid, placement and 9 more pass | second routed pass: bfbb363, flow 600bcd0, signoff run at 3ba3e5f (runs/routed-bfbb363.rst); first pass at d1c2084 |

The block is **not signed off**. Every miss stands in signoff/pending with its figure.

Closed:

- Specification, interface, design review and integration notes in doc/; the two protocol models and their runs.
- Full-size RTL of every unit at SQ_DEPTH 20, frozen; all twelve bench runs pass on the RTL; coverage and mutants
  meet their bars in CI.
- Placed func timing at SS within the -55 ps target of the trial netlist (-28.7 ps).
- The flow from placement to GDS by `make`: scan stitching into eight chains in four stagger groups, clock trees,
  timing repair one mode and corner a step, repair on global-route parasitics, routing, fill, GDS and hand-off
  views. The frozen RTL has been routed twice and streamed, and each pass has had a whole sign-off run with its
  misses listed (runs/routed-bfbb363.rst). Lvs, drc on its sample, equiv, bench, coverage, mutants, power, ir and
  the grid pass on both.
- The project's own checks: scan shift simulation, four-state reset simulation, shift stagger, SLVT share, M7
  reservation, shift IR drop, utilization and outline, each seen to fail on its case in tests/cases/
  (`make check-fault`, scan-sim-fault, reset-xcheck-fault). All pass on the second routed pass.

Open:

- Timing of the second routed pass misses in func by 91 ps of setup at SS, on the issue port through the address
  add into the A register, of which about 70 ps is derate on the clock latency that the port budget counts from;
  and by up to 15 ps of hold in func and shift and 74 ps in capture. No repair has run after routing yet.
- Capture mode misses setup by 0.503 ns at the group 3 scan enable, whose delay chain, sized for shift hold with
  both corners loaded, is too long for capture.
- Sign-off electrical fails: every port reaches logic without a buffer, 347 pins exceed the 0.32 ns slew limit
  after routing, and one pin drives 24.4 fF against 23.04. Sign-off routing fails on the one M3 spacing marker
  that the router left.
- Sign-off gatesim fails on every run: from a random or all-ones start, `pready` stays high while `presetn` is
  low until the first `pclk` edge. It needs the reset synchronizer gate that the other ready outputs have, an RTL
  change after the freeze.
- Sign-off rtl fails because synthesis recodes three state machines one-hot under the binary bits' names; a
  synthesis with `-nofsm` passed the check.
- Sign-off crossings failed on `u_apb.prdata[29]` to `scan_out[7]`, brought in by the func scan port delays; the
  configuration now lists it and a crossings run on the same database passes.
- Sign-off clocks fails on 219 ps of clock slew under the store queue's clock gates (60 ps at TT, 103 pins).
- Sign-off sdc failed on the func-mode scan port delays, which no [[timing.port]] entry covered, and constrained
  only on a pending row with nothing left under it. signoff/lsu.toml gives the scan ports their func budgets
  since; no whole run has read it yet.
- Weaknesses left in the frozen RTL are listed in doc/spec.rst, RTL freeze.

The block is one flat level, so the flat timing check across a hierarchy does not apply.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design, bench, coverage and mutants; the reference model's tests; the flow to global placement; the floorplan and scan target check and its fault case; sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make scan-stitch cts` | stagger groups, chains and scan_chains.json (the scan chain definitions), clock trees, timing repair |
| `make final` | global and detailed routing, fill, 6_final.odb, .def, .v and .gds |
| `make views` | hand-off views in build/flow/views: Liberty for SS and FF, abstract LEF, netlist, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the project's own scripts |
| `make check-fault` | each own sign-off script on its bad input, which it must fail |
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
