Saltmarsh-LSU integration notes
===============================

One ``lsu`` block sits beside each application core. Its west edge faces the core's issue queue and retire logic,
its east edge the L2, and its south edge the SoC's APB and test controller. The block is one flat hardened macro of
146.664 um by 232.740 um (core inset 1.62 um on every side) that takes its supply from bumps on its own M9. The port
tables, the register map and the protocol rules are in the interface specification, and the design behind them is in
the specification. These notes give what the core's integration needs besides.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 40

   * - edge
     - ports
     - layer
     - placement
   * - west
     - ``iss_*``, ``res_*``, ``cmt_*``, ``tlb_*``, ``rst_n``, ``clk``
     - M4
     - per-pipe bits of pipe 0 in the north part and of pipe 1 in the south part, the shared ports within an eighth
       of the core height of mid height, ``clk`` at mid height
   * - east
     - ``l2_*``, ``clk_l2``
     - M4
     - over the edge
   * - south
     - APB, ``presetn``, ``pclk``, ``test_clk``, ``test_mode``, ``scan_*``
     - M5
     - over the edge
   * - top
     - ``VDD``, ``VSS``
     - M9
     - under the bump pads (see Power)

Signal pins are 24 nm wide and stand at least two tracks apart, which is 96 nm on M4 and on M5. The pin placer
spreads them over their region, so the abstract LEF of the views is the reference for every pin's place.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - pin
     - edge
     - frequency
     - the SoC delivers
   * - ``clk``
     - west
     - 900 MHz
     - the core clock
   * - ``clk_l2``
     - east
     - 450 MHz
     - from the same source as ``clk``, with every rising edge aligned to a rising edge of ``clk`` at the block's
       pins. Paths between the two are timed as synchronous with no exception, so the SoC must count the skew
       between the two pins in its own timing.
   * - ``pclk``
     - south
     - 100 MHz
     - any phase, asynchronous to both
   * - ``test_clk``
     - south
     - 400 MHz
     - from the test pin. It is used only with ``test_mode`` 1 and may be stopped in functional mode.

The block reads the phase of ``clk_l2`` itself, so no phase signal is needed. Each clock has its own tree inside the
block. The insertion delay from each clock pin to the registers is given at SS and FF by the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of the Liberty models, and ``make views-compare`` prints the range of each clock. The
SoC's tree must take these as the sink delay of the pin, so that its own registers are clocked together with the
block's. ``clk`` also reaches the sixteen clock pins of the SRAMs, so its figures are estimates (see Hand-off views).

Release 1.0 measures these insertion delays from each pin to its registers with the SPEF of its views:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (min to max)
     - FF (min to max)
   * - ``clk``
     - 507.7 to 612.7 ps
     - 288.5 to 371.0 ps
   * - ``clk_l2``
     - 514.7 to 558.3 ps
     - 287.0 to 314.9 ps
   * - ``pclk``
     - 97.2 to 98.9 ps
     - 54.0 to 55.8 ps
   * - ``test_clk`` to the scan flops, by group
     - 695.0 to 811.4 ps
     - 389.6 to 465.6 ps

The late end of ``clk`` is set by the SRAM clock pins and a few store queue flops, which the clock plan does not
yet meet in this release.

Resets
------

- ``rst_n`` resets the ``clk`` and ``clk_l2`` domains and ``presetn`` the ``pclk`` domain. Both are asserted
  asynchronously and released inside through synchronizers, so they may be released at any time.
- Functional flops have synchronous resets, so ``rst_n`` must be held low for at least 8 ``clk`` cycles (4
  ``clk_l2`` cycles) with both clocks running, and ``presetn`` for at least 3 ``pclk`` cycles with ``pclk`` running.
- After ``rst_n`` rises the block walks its tags for about 70 ``clk`` cycles. ``iss_ready`` rises, and STATUS[1]
  reads 1, when the walk is done. The micro-TLB can be refilled during the walk.
- The order of ``rst_n`` and ``presetn`` is free.

A reset of one domain alone is allowed. ``rst_n`` alone loses every operation in flight, every queued store
(committed ones included), both fill entries, the probe buffer and every cached line, dirty ones included. The L2
must then drop every transaction of this core and treat every line as not held by it, so the reset of the L2's port
for this core should be asserted with ``rst_n``. An APB access to a ``clk``-domain register during or across an
``rst_n`` pulse ends within four ``pclk`` cycles instead of stalling the bus. It ends with ``pslverr`` unless the
``clk`` side had acknowledged it before the reset, in which case it may complete, and a read then returns the value
from before the reset. ``presetn`` alone loses only the APB access in progress. The full table is in the interface
specification, section Resets.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - ports
     - clock
     - input delay outside
     - output delay outside
     - edge
   * - ``iss_*``, ``res_*``, ``cmt_*``, ``tlb_*``, ``rst_n``
     - ``clk``
     - 500 ps
     - 555 ps
     - west
   * - ``l2_req_*``, ``l2_rsp_*``
     - ``clk_l2``
     - 445 ps
     - 445 ps
     - east
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``presetn``
     - ``pclk``
     - 4 ns
     - 4 ns
     - south
   * - ``scan_in``, ``scan_out``
     - own group clock
     - 4 ns
     - 4 ns
     - south

The budgets assume a BUFx4 driver and a 10 fF load at every pin, and they are derived in the specification, section
Sizes and margins. The outside delays count from the clock edge at the register nearest the mean insertion delay of
its clock, not from the edge at the clock pin, and the hand-off SDC names that register as the reference pin of every
port delay. A SoC register clocked together with the block's registers therefore has the outside delay for its side
of the path. In functional mode the scan ports take the west budgets against ``clk``, and ``test_mode`` and
``scan_en`` are held at 0.

Power
-----

VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from the die's lower-left corner, with a
50 um pitch for each rail and 16 um pads on M9. The grid of the block:

- M9 straps 1.6 um wide, three under each pad at a 4.8 um pitch, only under the pads of their own rail. The VDD and
  VSS pins of the abstract are the pieces of these straps that lie under a pad.
- M8 straps 1.6 um wide at a 6 um pitch across the block.
- M7 straps one track wide on the two free tracks between reserved ones (VDD on the first, VSS on the second), at a
  5.376 um pitch.
- M6 and M5 straps at a 5.4 um pitch over the cells and across the SRAMs, and M1 and M2 rails.

On this outline 15 VDD bumps (x 25, 75, 125 and y 25 to 225) and 15 VSS bumps (x 0, 50, 100 and y 0 to 200) feed
the grid. The VSS bumps at x 150 overlap the die, but their straps would stand beyond the core, so they feed nothing.
The bumps at x 0 feed only the strap at x 4.8.

The limit of static IR drop is 3% per rail at 1.25 times the power of each worst mode. Drop is linear in current, so
the checks hold 2.4% at the mode's own power (15.1 mV at 0.63 V). Functional mode is checked by the sign-off run on
the activity of the dual-load phase of the workload run, with loads, store drains, refills and writebacks together.
Shift mode is checked by ``make check-ir-drop-shift`` with half the flops toggling each shift
cycle, and the SRAM enables are held off while the groups shift. The drops of the levels in series add up. Because
the bumps land on the block's own M9, the block is the last level and takes 3% per rail of the chip's static IR
budget, so the package and the bumps must fit in what is left of it.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply only. Every third M7 track over the whole
die is kept free by routing blockages for the core's buses that cross the block from north to south. The M7 track
pitch is 0.064 um, so the 764 reserved tracks stand at x = 0.016 + 0.192k um from the die's west edge, starting with
the first track of the M7 grid. The core width is a whole number (747) of these periods. In the abstract LEF, M7 is
obstructed by one strip over each pair of free tracks, so the reserved tracks stay open to the top router with the
32 nm M7 spacing. Every other layer is obstructed over the whole die.

Keep-outs:

- no SoC shape on M1 to M6, M8 or M9 over the die, and on M7 only on the reserved tracks,
- no SoC cell or bump other than the supply pattern above within the die.

L2 rules
--------

The L2 must keep these rules on the channels:

- Take request beats without waiting for the block to take a response beat.
- Keep the two beats of a fill consecutive, beat 0 (bytes 0 to 31) first, and mark beat 1 with ``l2_rsp_last``.
- Answer each read with exactly one fill and each writeback with exactly one acknowledge, with the id of the request.
  Replies to the two entries may come in either order.
- Answer a read for modified with a fill modified. A read for shared may be answered with either fill type.
- Take every request beat at once, whether or not its line is busy in the L2, because a probe acknowledge can wait in
  the block behind a read of the same line.
- Send only invalidating probes, and expect one acknowledge for each, with data when the block's copy was dirty.
  ``l2_rsp_ready`` stays low while a probe is being answered, so the next response, a fill included, waits for the
  acknowledge.
- Treat a writeback as the newest data of the line, also when it arrives after a probe for that line was sent. The
  block sends the writeback before the probe's acknowledge in that case.
- Expect no message when the block drops a clean line, and accept a read from the block for a line that the L2 still
  records as held by it. A later probe to the line is answered without data.
- Expect reads that no operation of the core waits for, because the block starts a read on a load's tag miss alone.
- Apply no time limit to a probe's answer. The block may wait for committed stores of the line to drain first.

The block keeps its side: no read while any writeback is owed, a probe acknowledge after the
writeback of the same line, the two beats of its own data messages consecutive, and ``l2_req_valid`` low in reset.

Core obligations
----------------

Ids. The core allocates LQ and SQ ids in program order, circularly, and flips the phase bit at each wrap. After
reset, and after every ``rst_n`` pulse, the core starts both LQ and SQ ids at 0. It allocates no SQ id whose index
still holds a queued store, since ids are ordered only within one lap. It keeps at most 15 loads between issue and
commit or flush, and at most ``SQ_DEPTH`` - 1 stores between issue and drain or flush. It issues a store only into an
SQ index that is free: never used, freed by a flush, or named by ``res_drain_sq_index`` in an earlier cycle.

.. list-table:: Results
   :header-rows: 1
   :widths: 10 26 64

   * - status
     - meaning
     - the core
   * - 0
     - done
     - writes back a load's ``res_data``. Marks a store ready to commit.
   * - 1
     - replay miss
     - issues the operation again after ``res_fill_done`` with ``res_fill_done_id`` equal to ``res_fill_id``
   * - 2
     - replay overlap
     - issues the load again after the next ``res_drain_valid``
   * - 3
     - replay TLB miss
     - refills the micro-TLB on ``tlb_*`` from its own TLB or walker, then issues again. Raises a TLB fault if the
       page is not mapped.
   * - 4
     - fill buffer full
     - issues again after any ``res_fill_done``
   * - 5
     - misaligned store
     - splits the store into doubleword-aligned parts and issues them as separate stores with their own SQ ids
   * - 6
     - page fault
     - raises a permission fault at commit

.. list-table:: Flags
   :header-rows: 1
   :widths: 24 76

   * - flag
     - the core
   * - ``res_violation``
     - commits no load at or younger than ``res_violation_lq_id``, and flushes from that load, with
       ``cmt_flush_lq_id`` at the load and ``cmt_flush_sq_id`` at its next store id, then issues again from it
   * - ``res_reissue``
     - commits no store at or younger than ``res_reissue_sq_id``, and flushes from that store, with
       ``cmt_flush_sq_id`` at the store and ``cmt_flush_lq_id`` at the store's next load id
   * - ``res_violation`` or ``res_reissue`` in the two cycles after a flush
     - ignores it, because it can still name an operation killed by that flush. From the third cycle after the
       flush it names only live operations.
   * - ``res_drain_valid``
     - frees the SQ index in ``res_drain_sq_index`` of that half
   * - ``res_fill_done``
     - wakes operations waiting on that entry (status 1) and on any entry (status 4)
   * - any wake-up pulse
     - counts for an operation only when it comes after that operation's result
   * - ``cmt_ready`` low
     - holds commits. Flushes are still taken.

Commit. The core commits in program order, only operations that returned status 0, and at most two a cycle (slot 0
the older). A flush in cycle F kills the matching operations issued in cycle F or earlier. A result in cycle F+1 may
still belong to a killed operation and is dropped by its id.

Maintenance. Software writes MAINT only with no memory operation of the core in flight (after a fence), and polls
STATUS[0] until it is 0. Clean and invalidate all writes every dirty line back to the L2 before it ends.

Scan
----

Scan is full muxed-D in eight chains, ``scan_in[c]`` to ``scan_out[c]``, in four stagger groups with chains 2g and
2g+1 in group g. The block divides ``test_clk`` into four phases 2.5 ns apart, and group g shifts on phase g at
100 MHz, so its edges come 2.5g ns after group 0's. Capture is one edge of phase 0 for every group, also at 100 MHz.
The edge times at the pins are tabled in the interface specification, section Test pins, and the chains are listed in
the scan chain file of the views.

The test controller:

- gives at least one ``test_clk`` rising edge while ``test_mode`` is 0, because the phase counter is held at phase 0
  synchronously, then raises ``test_mode``. Every group's edges then lie at fixed offsets from the first edge that
  samples ``test_mode`` at 1, after two idle shift periods,
- changes ``scan_en`` at least one shift period before it is needed. The block registers it on phase 0, retimes it
  for each group and inserts one idle shift period on every change, so the pattern must allow for one shift period
  without any group clock at each switch between shift and capture. A capture needs ``scan_en`` low at two successive
  phase-0 edges,
- holds ``rst_n`` and ``presetn`` as the pattern needs, since in test mode they reach the flops directly.

The groups must stay apart at chip level, because their shift edges are only 2.5 ns apart:

- Each chain's ``scan_in`` is launched, and its ``scan_out`` sampled, against the clock of its own group, within the
  4 ns budgets above.
- A chip-level chain does not pass from one group into another. A lockup latch on the launching group's clock would
  cover a following group only when that group shifts less than half a period (5 ns) later, so a joint from group 0
  into group 2 or 3, or from group 1 into group 3, would take more than a latch.
- Every group has its own scan channels, or its own outputs of a decompressor and inputs of a compactor, timed on
  that group's phase.
- ``test_clk`` is one pin for all groups, and the SoC must not add phases of its own.

BIST and error status
---------------------

Software starts BIST only with the core quiet (no memory operation in flight), because the cache contents and queues
are lost:

1. Write 1 to BIST_CTRL[0].
2. Poll BIST_STATUS until bit 16 (done) is 1, about 5,200 ``clk`` cycles later.
3. Read the fail bits BIST_STATUS[11:0]: 2w+h for data macro ``u_data_w{w}_h{h}``, 8+2p+k for tag macro
   ``u_tag_p{p}_k{k}``.
4. Wait for STATUS[1] (tag walk done) before issuing memory operations. ``iss_ready`` rises at the same time.

During BIST the block takes no issue, micro-TLB or L2 response transfer, and its L2 channels stay idle. Tag parity
errors in functional mode are counted in ERR_STATUS, with the line of the first one in ERR_ADDR and ERR_ADDR_HI, until
software clears them. The registers are tabled in the interface specification, section APB.

``make bist-netlist`` runs BIST on the final netlist (``BIST_NETLIST``, by default the one of ``FLOW_DIR``) with
the SRAM models, started and read back over APB. It prints the APB command, the cycle counts, BIST_STATUS, STATUS,
ERR_STATUS, ERR_ADDR and ERR_ADDR_HI. The cycle counts are taken from the pins, because ``tlb_ready`` is low while
BIST owns the macros and ``iss_ready`` rises when the tag walk after it ends. ``make bist-netlist-fault`` repeats the
run with one read bit of one macro stuck at 1 (bit 17 of ``u_data_w1_h0`` unless ``BIST_FAULT`` names another), in
copies of the models under the build folder, and passes only when BIST reports that macro and no other.

Hand-off views
--------------

``make views`` writes every view from the final database of ``FLOW_DIR`` into ``VIEWS_DIR`` (``FLOW_DIR``/views by
default). The Liberty models and the SPEF are written one corner a session, and each SDC in a session of its own mode
at SS with the SS parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``lsu.gds``
     - layout of the routed block with fill. The SRAMs are empty cells, because the kit has no layout for them.
   * - ``lsu.lef``
     - abstract: outline, signal pins, supply pins on M9 and obstructions, with the reserved M7 tracks open
   * - ``lsu.v``
     - final netlist without fill and tap cells
   * - ``lsu_SS.lib``, ``lsu_FF.lib``
     - timing models of functional mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C): setup and hold of every input,
       clock-to-output of every output against load, and the insertion delay range of every clock
   * - ``lsu_SS.spef``, ``lsu_FF.spef``
     - parasitics of the routed block. The kit's extraction rules hold one process corner, so both carry the same
       values.
   * - ``lsu_func.sdc``, ``lsu_capture.sdc``, ``lsu_shift.sdc``
     - constraints of each mode as the timing engine writes them, with propagated clocks, the port delays against
       their reference registers and no driving cells
   * - ``lsu_scan_chains.txt``
     - the eight scan chains (format below)

The models and the SDC leave out driving cells, because the top drives the ports. Both SRAMs have only a typical view,
which the flow uses at every corner with a 10% derate. The model names, in its library comment and in a comment at
each pin concerned, every port with a timed path to or from an SRAM pin and every clock whose tree reaches an SRAM
clock pin, and calls their figures estimates. On the second routed pass this is ``clk`` alone, whose tree drives the
SRAM clock pins. No input or output has a path to or from an SRAM pin, because every port meets a register first.

``make views-compare`` times every setup, hold and clock-to-output arc of both models against the same path in the
flat routed block with its SPEF. Both sides take ideal clock edges at the pins, zero port delays and 10 fF loads, and
the flat block keeps the OCV derates of the sign-off SDC. The script prints the worst difference, model minus flat,
for input setup, input hold, late and early clock-to-output and the insertion range of each clock, at each corner. It
also counts the paths from an input straight to an output, for which the models have no arcs, and it fails when an
arc has a path on one side only or a session fails.

Scan chain file
---------------

``lsu_scan_chains.txt`` is written by scripts/scan_chain_defs.py from the flow's ``scan_chains.json``. Lines starting
with ``#`` are comments. The file starts with ``design lsu`` and ``chains 8``, then holds one block a chain, in chain
order:

.. code-block:: text

    chain 1
    group 0
    clock shift_clk0
    scan_in scan_in[1]
    scan_out scan_out[1]
    enable u_test_clock.scan_en_group[0]
    length 1312
    lockups 1
    cells 1313
    0 flop 1 clk inverting u_tag_ctrl.lru[46][0]$_DFFE_PP_
    ...
    1122 lockup - clk noninverting scan_lockup_1_0
    ...
    end chain 1

``length`` counts the flops and ``cells`` the flops and lockup latches. Each cell line gives the position from
``scan_in`` (0 first), the kind (``flop`` or ``lockup``), the flop number from ``scan_in`` (1 first, ``-`` for a
latch), the clock tree whose flops the cell belongs to (``clk``, ``clk_l2`` or ``pclk``), the polarity from the cell's
scan input to the chain's next link (``inverting`` for a flop whose chain link is its QN output), and the instance
name as the database gives it. A bit shifted into ``scan_in`` reaches flop n after n shift edges, and the data at
``scan_out`` is inverted once for every inverting cell that it has passed. A lockup latch stands where a chain passes
from one clock tree to another inside its group.

``make views-scan-check`` reads the file back, compares it cell for cell with ``scan_chains.json``, and shifts a
pattern through every chain of the views' netlist with the shift simulation (scripts/scan_sim.py), which reads the
chains from the file. ``make views-scan-fault`` must see the comparison fail when two flops of chain 2 trade places.

Known limits
------------

Release 1.0 is not signed off. Its open items, as the pending list of the sign-off configuration holds them:

- func setup at SS misses by 60.9 ps on 412 endpoints, worst from the store queue's drain select into the data
  macros' write data
- hold misses of up to 8.9 ps in func and 6.9 ps in capture and shift, into the L2 interface's entry and probe banks,
  with no repair after routing
- 81 pins over the 0.32 ns slew limit at SS
- 68.3 ps of clock slew at TT on 33 store queue flops, and a ``clk`` skew of 105 ps at SS against the clock plan's
  60 ps
- the sign-off exceptions check reports the two scan link exceptions as matching no path, while our own timing shows
  them bounding the ``clk_l2`` to ``pclk`` link

Limits of the views:

- Every SRAM figure comes from the typical view, so the models' ``clk`` insertion and every internal path through a
  macro are estimates until slow and fast SRAM models exist.
- The Liberty models are of functional mode only. Shift and capture are timed on the netlist with the SDC of their
  mode.
- The SDC reference registers are chosen at SS.
- The timing engine writes the setup and hold arcs without the OCV derates of the SDC. On the second routed pass
  they equal the flat block timed without derates to 0.01 ps. A derate of cell delays at the top does not reach
  these arcs, so the SoC must allow the differences that ``make views-compare`` prints as margin at the inputs.
- Each output has one clock-to-output arc, which serves as early and late delay. The early figure is therefore too
  late, so hold at SoC registers that take the block's outputs must be checked on the netlist with its SPEF or with
  a margin.
- The kit has no LVS deck, and the GDS holds no SRAM layout.
