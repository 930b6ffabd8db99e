# Saltmarsh-LSU

Saltmarsh-LSU is the load-store unit of one application core: it takes up to two loads or stores a cycle from the
issue queue, translates them in a 16-entry micro-TLB, reads a 16 KB 4-way virtually indexed, physically tagged data
cache built from twelve SRAM macros, forwards from a store queue, checks load ordering in a 16-entry load queue and
exchanges 64-byte lines with the L2 over two 256-bit channels. It is one flat block, `lsu`, in ASAP7 at 900 MHz.

![placed block](runs/pictures/lsu_placed.png)

The picture is the placed database of the run named under it in runs/; the block is not routed yet.

## Targets and measured results

@TARGETS@

The block is **not signed off**. Open items stand in signoff/pending and tb/pending; the list of what is closed and
what is open follows the table.

@STATUS@

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off lock, design and bench checks, the reference model's tests, the flow to global placement, the floorplan and scan target check (and its fault case), and sign-off's early checks on the placed database |
| `make place` | synthesis, floorplan, power grid, scan flop swap, global and detailed placement, placed timing report (build/flow/) |
| `make model` | the two Murphi models with every checking run and every broken-rule run (outside CI; needs rumur) |
| `make sim SIM_RUN='+test=workload'` | one bench run outside the sign-off command (after one `make ci-bench`) |
| `make signoff` | the whole sign-off run; needs the routed database, which the flow does not build yet |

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
