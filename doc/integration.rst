Saltmarsh-LSU integration notes
===============================

One ``lsu`` block sits beside each application core. Its west edge faces the core's issue queue and retire logic,
its east edge the L2, and its south edge the SoC's APB and test controller. The port tables and the full rules are in
the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - frequency
     - pin side
     - relation
   * - ``clk``
     - 900 MHz
     - west, mid height
     - core clock
   * - ``clk_l2``
     - 450 MHz
     - east
     - derived from the same source as ``clk``. Every rising edge of ``clk_l2`` must coincide with a rising edge of
       ``clk`` at the block's pins, within the skew the SoC's timing accounts for, because paths between the two are
       timed as synchronous.
   * - ``pclk``
     - 100 MHz
     - south
     - asynchronous to both
   * - ``test_clk``
     - 400 MHz
     - south
     - from the test pin, used only with ``test_mode`` 1

The block reads the phase of ``clk_l2`` itself, so no phase signal is needed. In functional mode ``test_clk`` may be
stopped.

Resets
------

- ``rst_n`` resets the ``clk`` and ``clk_l2`` domains and ``presetn`` the ``pclk`` domain. Both are asserted
  asynchronously and released inside through synchronizers, so they may be released at any time.
- Functional flops have synchronous resets. Hold ``rst_n`` low for at least 8 ``clk`` cycles (4 ``clk_l2`` cycles)
  with both clocks running, and ``presetn`` low for at least 3 ``pclk`` cycles with ``pclk`` running.
- ``rst_n`` of the block and the reset of the L2's port for this core should be asserted together. If the L2 is not
  reset with the block, it must drop every transaction of this core that is in flight and treat every line as not
  held by it, because ``rst_n`` loses the block's fills, probes, queued stores and cached lines, dirty ones included.
- The order of ``rst_n`` and ``presetn`` is free. An APB access to a ``clk``-domain register while ``rst_n`` is low
  ends with ``pslverr`` instead of stalling the bus, and one cut by ``rst_n`` ends with ``pslverr`` within four
  ``pclk`` cycles. This holds for an ``rst_n`` pulse of any length.
- After ``rst_n`` rises, the block walks its tags for about 70 ``clk`` cycles. ``iss_ready`` rises, and STATUS[1]
  reads 1, when it is done. The micro-TLB can be refilled during the walk.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ports
     - clock
     - input delay outside
     - output delay outside
     - side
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
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - group clock
     - 4 ns
     - 4 ns
     - south

The budgets assume a BUFx4 driver and a 10 fF load at every pin. Every west and east output leaves a register, and
the ready outputs pass one AND gate with the reset after it. The SoC routes its north-south buses across the block on
every third M7 track, which the block keeps free. The block uses M1 to M7 for signals and M9 for its bumps.

Power
-----

VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from the die's lower-left corner, on M9, for
every bump whose 16 um pad overlaps the die. The block's static IR drop is at most 3% per rail at 1.25 times its worst
mode's power, checked as 2.4% at the workload's own power. The bumps land on the block, so the whole budget is the
block's and the package must not add drop ahead of the bumps beyond its own share.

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

Ids. The core allocates LQ and SQ ids in program order, circularly, and flips the phase bit at each wrap. It keeps at
most 15 loads between issue and commit or flush, and at most ``SQ_DEPTH`` - 1 stores between issue and drain or
flush. It issues a store only into an SQ index that is free: never used, freed by a flush, or named by
``res_drain_sq_index`` in an earlier cycle.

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

Scan and BIST
-------------

Scan. ``test_mode`` is 1 for shift and capture and 0 in functional mode. The eight chains ``scan_in[c]`` to
``scan_out[c]`` are in four stagger groups (chains 2g and 2g+1 in group g), and group g shifts 2.5 ns after group g-1.
The test controller:

- gives at least one ``test_clk`` rising edge while ``test_mode`` is 0, because the phase counter is held at phase 0
  synchronously, then raises ``test_mode``. Every group's edges then lie at fixed offsets from the first edge that
  samples ``test_mode`` at 1, after two idle shift periods, and the scan pins are timed against their own group's
  clock,
- changes ``scan_en`` at least one shift period before it is needed. The block registers it on phase 0, retimes it
  for each group, and inserts one idle shift period on every change, so the pattern must allow for one shift period
  without any group clock at each switch between shift and capture. A capture needs ``scan_en`` low at two successive
  phase-0 edges,
- holds ``rst_n`` and ``presetn`` as the pattern needs, since in test mode they reach the flops directly.

Shift runs at 100 MHz. Capture is one edge of the common phase for all groups, also at 100 MHz. The edge times are
tabled in the interface specification, section Test pins.

BIST. Software starts BIST only with the core quiet (no memory operation in flight), because the cache contents and
queues are lost:

1. Write 1 to BIST_CTRL[0].
2. Poll BIST_STATUS until bit 16 (done) is 1, about 5,200 ``clk`` cycles later.
3. Read the fail bits BIST_STATUS[11:0]: 2w+h for data macro ``u_data_w{w}_h{h}``, 8+2p+k for tag macro
   ``u_tag_p{p}_k{k}``.
4. Wait for STATUS[1] (tag walk done) before issuing memory operations. ``iss_ready`` rises at the same time.

During BIST the block takes no issue, micro-TLB or L2 response transfer. BIST waits until the block is quiet (no
operation in its pipes, no fill, probe, committed store or maintenance outstanding) before it starts, so the L2
channels are idle while it runs.
