# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.

![placed block](runs/pictures/lsu_placed.png)

The placed block of commit 7ef25e2 (runs/placement-7ef25e2.rst), drawn by scripts/layout_picture.py: data macros in two columns with the even half west, each pipe's tag macros west of them, cells in blue (flops darker). The block is not routed yet.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| clock | `clk` 900 MHz (1.111 ns) at SS 0.63 V 100 C, 33 ps setup uncertainty, 5% OCV | placed func WNS **-101.8 ps**, TNS -57.4 ns (ideal clocks, placement parasitics); target for this stage -55 ps | commit 7ef25e2, runs/placement-7ef25e2.rst |
| hold | closed in func and shift, at SS and FF, 8 ps uncertainty | -6.5 ps in func at SS before any tree or hold repair; shift and FF not run | same |
| load hit latency | at most 5 cycles | 5 (bench_hit_latency_cycles) | commit 7ef25e2, `make ci-bench`, runs/bench.rst |
| dual-load throughput | 95% of two loads a cycle | 100 (bench_dual_load_pct) | same |
| load and store throughput | 95% of two operations a cycle | 96.9 (bench_load_store_pct) at SQ_DEPTH 20 | same |
| cells | about 50,000 placed, ceiling 100,000 | 79,540 synthesized; 82,688 placed (taps and repair buffers included) | runs/placement-7ef25e2.rst |
| outline | 1.6:1, west and east edges long, 50% starting utilization | 144.94 x 232.20 um core, 1.602; 54.3% after placement | `make ci-floorplan` on commit 7ef25e2 |
| pins | issue and results west, L2 east, APB and scan south | all on their edges; `clk` 0.04 um from mid height | same |
| routing layers | M1 to M7, one M7 track in three left free | blockages on every third M7 track, no strap on them (placed block; not routed) | same |
| port budgets | west 500 ps in, 555 ps out; L2 445 ps; APB and scan 4 ns | in the SDC by mode; sign-off's early sdc check passes | `make ci-early` on commit 7ef25e2 |
| SLVT share | at most 25% of instances | 0% (LVT 13,647, RVT 65,881 after synthesis) | runs/placement-7ef25e2.rst |
| shift stagger | 2 ns or more between groups at the flops | not measured: no clock tree | signoff/pending |
| static IR drop | 3% per rail at 1.25 times the worst mode's power | not measured: not routed | signoff/pending |
| memory BIST | passes on the final netlist | passes on the RTL (bench run `bist`); no netlist simulation yet | `make ci-bench` |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic (sign-off bars) | 25 of 30, 19 of 20 | `make ci-bench`, signoff/pending |
| sign-off | SIGNOFF PASS at every mode and corner | not run: the block is not routed | |


The block is **not signed off**. Open items stand in signoff/pending; the list of what is closed and
what is open follows the table.

Closed:

- Specification, interface, design review and integration notes in doc/; the two protocol models and their runs
  (runs/protocol-models.rst).
- Full-size RTL of every unit with SQ_DEPTH 20; all twelve bench runs pass on the RTL.
- Constraints by mode (func, capture, shift) and the flow from synthesis to detailed placement, with the floorplan,
  grid, M7 reservation and scan flop swap checked in CI.

Open:

- Placed timing misses the -55 ps target for this stage by 47 ps (runs/placement-7ef25e2.rst).
- Mutants 25 of 30 against 26; the survivors are listed in signoff/pending.
- Not built yet: scan stitching, clock trees, routing, GDS, the hand-off views and every sign-off check that needs
  them, the project's shift stagger, shift IR drop, scan shift and four-state reset scripts, and coverage in CI.
- The block is flat, so the flat timing check across a hierarchy does not apply.


## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design and bench checks, the reference model's tests, the flow to global placement, the floorplan and scan target check (and its fault case), and sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make model` | the two Murphi models with every checking run and every broken-rule run (outside CI; needs rumur) |
| `make sim SIM_RUN='+test=workload'` | one bench run outside the sign-off command (after one `make ci-bench`) |
| `make signoff` | the whole sign-off run; it needs the routed database, which the flow does not build yet, so it fails today |
| `make picture` | redraws runs/pictures/lsu_placed.png from the placed database |

`build/` is a link to a folder under /var/cache on the development machines; a fresh checkout creates it as a plain
folder. Each flow stage reruns when the content of its inputs changes.

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), Yosys
with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 with pytest, and rumur (Debian package,
for `make model`). The kit is the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | the self-checking bench and tb/pending |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC by mode (func, capture, shift) and the flow's own |
| flow/ | one Tcl script per stage, settings by stage |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and signoff/pending |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the run table and the records of runs that decided something |
| tests/ | the reference model's tests and test inputs |
