Saltmarsh-LSU specification
===========================

Design
------

Saltmarsh-LSU (top module ``lsu``) is the load-store unit of one application core of an automotive zonal SoC. Each of
the four cores carries one instance. The unit takes up to two decoded memory operations a cycle from the issue queue,
translates them in a 16-entry micro-TLB, reads a 16 KB 4-way data cache, forwards from a store queue, checks load
ordering in a 16-entry load queue, and exchanges 64-byte lines with an inclusive L2 over two 256-bit channels. It is one
flat hardened block in ASAP7 at 900 MHz with twelve SRAM macros. The planned 50,000 placed cells are exceeded at every
legal store queue depth (see Sizes and margins).

The ports, registers, result codes and the outcomes that the testbench checks are given in the interface
specification. Here we give the design behind them and derive its main sizes and margins.

Main figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - clocks
     - ``clk`` 900 MHz (1.111 ns), ``clk_l2`` 450 MHz, ``pclk`` 100 MHz asynchronous, ``test_clk`` 400 MHz
   * - addresses
     - VA 48 bits, PA 40 bits, 4 KB pages
   * - data cache
     - 16 KB, 4 ways, 64 sets of 64-byte lines, virtually indexed and physically tagged, two halves (even and odd
       doublewords)
   * - data macros
     - 8 x ``fakeram_256x64``, one a way and half
   * - tag macros
     - 4 x ``fakeregfile_64x64``, one copy a pipe, two ways a macro
   * - store queue
     - ``SQ_DEPTH`` entries, 20 chosen, 12 to 24 legal
   * - load queue, micro-TLB
     - 16 entries each
   * - fill and evict buffer
     - 2 entries, plus one probe buffer
   * - load hit latency
     - 5 cycles from the issue port to the result port
   * - throughput
     - two loads, or one load and one whole aligned doubleword store, a cycle when the pair uses different halves. A
       narrow store takes its half in A and again to drain, so one load and one narrow store a cycle give about two
       thirds of that rate.

The way size equals the page size, so VA[11:0] holds the set index and line offset and the cache has no aliases. The
same choice and the 8-byte granularity of the store-to-load checks follow the practice described in the article
"Loongson's 3A5000: China's Best Shot?" (Chips and Cheese), sections Load/Store Unit and L1D Cache.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - contents
   * - ``clk``
     - 1.111 ns
     - pipes, queues, micro-TLB, tag control, miss control, data and tag macros, control registers, BIST
   * - ``clk_l2``
     - 2.222 ns
     - L2 channel registers, fill and evict line buffers, probe buffer
   * - ``pclk``
     - 10 ns
     - APB registers and the APB side of the crossings
   * - ``test_clk``
     - 2.5 ns
     - the test clock divider only

``clk_l2`` is the SoC's memory controller clock. Its rising edges coincide with every second rising edge of ``clk``,
and the two are timed together as synchronous clocks without exceptions. The ``clk`` domain learns the phase of
``clk_l2`` from a toggle flop on ``clk_l2`` sampled by ``clk``. The sampled value ``l2_phase`` is 1 in a ``clk`` cycle
that ends on a common edge.

- A command from ``clk`` to ``clk_l2`` is a pulse one ``clk`` cycle long, asserted only in a cycle with
  ``l2_phase`` 1 and sampled by ``clk_l2`` at the common edge that ends it. These are ordinary single-cycle paths of
  1.111 ns.
- Signals from ``clk_l2`` are used in the ``clk`` domain once, in the cycle that starts at a common edge.
- Every crossing leaves a flop with no logic after it. Timing checks the tightest edge pair (1.111 ns) and the paths
  meet it with large margin, so no multicycle path is declared.

``pclk`` is asynchronous. Every crossing between ``pclk`` and ``clk`` is a four-phase request and acknowledge pair
through two-flop synchronizers (``lsu_sync``). Address, direction and write data are held stable from before the
request rises until the acknowledge returns, and the ``clk`` side samples them once, when it sees the request.

Resets:

- ``rst_n`` resets the ``clk`` and ``clk_l2`` domains through one ``lsu_reset_sync`` each, and ``presetn`` resets the
  ``pclk`` domain through its own. Only the synchronizer flops are reset asynchronously (DFFASRHQNx1, not scanned).
  Every functional flop has a synchronous reset from its synchronizer, because no ASAP7 scan flop has an asynchronous
  reset.
- Ready outputs are registered and then ANDed with the synchronizer output, which falls asynchronously with the reset.
  No port takes a transfer in the cycle a reset begins or while the logic behind it is in reset. ``l2_req_valid`` is
  gated in the same way.
- The APB side sees the ``clk`` reset through its own ``lsu_reset_sync`` on ``pclk``, driven by the ``rst_n`` pin and
  followed by an ``lsu_sync``. The reset synchronizer catches an ``rst_n`` pulse shorter than a ``pclk`` period,
  which a plain two-flop synchronizer can miss, leaving the APB bus waiting for an acknowledge that never comes. With
  four flops in the path, an access cut by the ``clk`` reset ends within four ``pclk`` cycles, with an error unless
  its acknowledge reached ``pclk`` first.
- The ``clk`` side serves no request that was already high while it was in reset, and the ``pclk`` side raises a new
  request only after the previous acknowledge has fallen. The crossed command registers are not reset by
  ``presetn``, so the ``clk`` side never samples a half-cleared command. In the same way the ``clk``-side read data
  register is not reset by ``rst_n`` and is loaded only for a new request, so a read whose acknowledge reaches
  ``pclk`` before the reset returns the value from before it, whole.
- In ``test_mode`` the synchronizer outputs are bypassed by ``rst_n`` and ``presetn``, so reset is controlled from a
  pin during scan.
- After the ``clk`` and ``clk_l2`` domains leave reset, a walk writes invalid into all 64 rows of the four tag macros,
  because the macros power up with any contents. The issue port and ``l2_rsp_ready`` stay low until it ends. The walk
  runs again after every BIST run.

What each reset alone does to work in flight is tabled in the interface specification, section Resets. In short,
``rst_n`` alone loses every operation, queued store, fill and cached line, and ``presetn`` alone loses only an APB
access in progress.

Clock trees
~~~~~~~~~~~

Every functional clock pin feeds the group clock muxes of its clock, and each mux output starts a tree of its own.
The test clock feeds only the divider in ``u_test_clock``, whose group clock flops drive the other input of the muxes
of their group. A group clock therefore runs through the same trees as the functional clocks, and the two are
balanced at different mux inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - clock
     - pin
     - trees
   * - ``clk``
     - west edge, mid height
     - ``u_clk_mux_g0`` to ``u_clk_mux_g3``, one tree a group, with the data and tag macros on its leaves
   * - ``clk_l2``
     - east edge
     - ``u_clk_l2_mux_g0`` to ``u_clk_l2_mux_g3``, of which those with flops in their group carry a tree
   * - ``pclk``
     - south edge
     - ``u_pclk_mux`` (group 3)
   * - ``test_clk``
     - south edge
     - the divider flops, which make the group clocks ``shift_clk0`` to ``shift_clk3``

The clock gates (``lsu_clock_gate`` on ICGx1) of the store queue, load queue, micro-TLB, fill buffer and L2
registers stand where placement put them, next to their flops, and are sinks of their group's tree. Each gate drives
its flops through a subtree of its own. A leaf whose flops spread too far for one buffer is split by location, and
each part gets a buffer by its flops. The SRAM clock pins are hung on the nearest register leaf of their group, so
that the macros are clocked with the flops around them. After the balance, each data macro's clock pin takes a chain of
tree buffers of its own, so that the data macros capture later than the registers around them (see Targets).

Targets
^^^^^^^

Latencies below are at the register clock pins, from the clock pin of the block, late arrival, with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - clock
     - insertion delay at SS
     - skew, every corner
     - balance
   * - ``clk``
     - at most 650 ps
     - at most 60 ps
     - reference
   * - ``clk_l2``
     - at most 650 ps
     - at most 60 ps
     - mean within 10 ps of ``clk``
   * - ``pclk``
     - set by group 3 in shift
     - at most 60 ps
     - none (asynchronous)
   * - ``shift_clk0`` to ``shift_clk3``
     - at most 800 ps
     - at most 100 ps
     - means within 20 ps of each other
   * - data macro clock pins (``clk``)
     - set by ``clk``
     - not in ``clk``'s window
     - mean 10 to 80 ps after the mean of ``clk``, every corner

Every clock pin must see at most 60 ps of slew at the typical corner, which is the sign-off limit for ASAP7.

The figures come from these rules:

- Slew. The flow splits any leaf whose flops see more than 60 ps at the slow corner, and any leaf whose flops span
  more than 40 um with its buffer (width plus height). The typical corner reads less than the slow one, but the
  placement estimate reads a spread leaf short: in the clean run of 5e7adc6, store queue entry leaves that spanned
  44 to 73 um and read at most 60 ps at SS on the tree's database read up to 102.5 ps at TT once routed. The
  estimate from global routing read 101.0 ps on the same leaf.
- Data macros. Their write inputs end the longest paths of the block (the store drain through the entry select), and
  in the clean run of 5e7adc6 their read outputs had 233 to 392 ps of setup slack at SS and their inputs 24 to 46 ps
  of hold at FF. The capture side also read the macro's clock through the 5% early derate on a tree that shares
  only its root with the launching flop. A chain of tree buffers at each data macro's clock pin brings its clock
  40 ps (within 10 ps) after the mean of ``clk``'s registers at SS. That moves the capture later, out of the read
  side's margin, and leaves the hold at FF to the repair steps. The tag macros' read outputs
  had 12 to 81 ps and keep the tree's latency. The data macros' pins are not on port paths, so the skew window below
  does not take them.
- Skew. The port budgets count from the mean clock arrival at the registers, and sign-off wants the registers on port
  paths within 5% of the period or 30 ps of that mean at every corner. We take 30 ps, the tighter figure for ``clk``.
  Any register can end up on a port path after an RTL change, so we hold every register of ``clk``, ``clk_l2`` and
  ``pclk`` to this window, which is a skew of 60 ps.
- ``clk`` and ``clk_l2``. Their paths are single-cycle paths of 1.111 ns on the shared edges. An offset between the
  two means adds to setup on one side and to hold on the other, so it is kept small against the 33 ps setup
  uncertainty.
- Stagger. The group clocks leave the divider 2.5 ns apart, and the target is 2.0 ns between the last edge of a group
  and the first edge of the next at the flops. With the group means within 20 ps, each group's spread at most
  100 ps and the derates on 800 ps of insertion (80 ps between early and late), the gap is at least
  2.5 - 0.1 - 0.02 - 0.08 = 2.3 ns, a margin of 0.3 ns.
- Capture. Every group captures on phase 0, so paths between groups see the difference of the group means, 20 ps at
  most. That is no more than the skew between two flops of one tree, so hold between groups is closed by the balance
  and needs no buffers of its own.
- Insertion. The deepest tree sets the insertion delay, and the others are raised to it. 650 ps for the functional
  clocks keeps the derates on the unshared part of two clock paths below 65 ps. The group clocks add the divider and
  its wires to the south edge, and their limit follows from the stagger above.

Balancing
^^^^^^^^^

The tree builder makes each tree and balances the clock gates inside it. The tree stage then adds delay buffers in
four steps, with placement estimates. Between rounds it measures the late arrival at every register clock pin at the
slow corner, the figure that the clock tree check reads.

#. Leaves. Inside each tree, every leaf comes to within 5 ps of the latest leaf less 5 ps, by a chain in front of
   its buffer, or behind a clock gate that drives flops itself.
#. Functional inputs. The ``clk`` and ``clk_l2`` trees are raised to the latest one by a chain at the mux input from
   the clock pin. This input is used only in functional mode, so the group clocks do not move.
#. Group clock drivers. Each group clock flop gets a tree buffer beside it, because its x1 output otherwise drives
   the wire to its muxes across the block.
#. Group inputs. Every tree, ``pclk`` included, is raised to the latest group clock by a chain at the mux input from
   the divider. This input is used only in test mode, so the functional clocks do not move.

Routed, the estimates no longer hold. In the clean run of adde99c ``clk`` spread from 475.5 to 550.9 ps at SS, and
the group means in shift lay 32.9 ps apart. The latest pins sit behind the store queue entries' clock gates, where
the leaf split hangs up to 20 leaf buffers across 50 x 70 um on one net: on the first route of 9677054 the far
ones read 77 ps of wire delay and 235 ps of slew at SS. The ECO stage therefore balances again on the extracted
parasitics of the first route, before its repairs, with the tree stage's kind of edit. It makes three rounds in
func mode and one in shift, a session each, since a changed net has no wires until the ECO route:

#. Slow tree nets. A net that drives four leaf buffers or more and shows more than 60 ps of slew at one of them
   is split by location into parts of at most 40 um, with a clone of its buffer at each part's centre. Only the
   nets just above the leaves are split, since a split adds load to the net above. Only a buffer fed by a buffer
   is cloned, never one fed by a clock gate, whose x1 output would then drive the clones.
#. Functional trees. Each ``clk_l2`` tree comes to 6.5 ps after the mean of ``clk`` at SS, at its mux input from
   the clock pin. Balanced to the mean itself on a trial, ``clk_l2`` read 1.3 ps early at SS and 13.0 ps early at
   FF, so the target splits that difference.
#. Leaves. A leaf with a pin outside 40 ps around the median of ``clk`` and ``clk_l2`` takes delay buffers at its
   input when early, and gives back buffers of its chain when late. A leaf below a net split in the same round
   waits for the next one.
#. Group inputs. Every tree comes to the latest tree's mean in shift at its mux input from the divider.

In the run of d759528 the balance brought the group means within 8.7 ps and ``clk_l2`` to +7.3 ps (SS) and
-7.9 ps (FF) from ``clk``. ``clk`` itself read 39.8 ps of skew at SS on the estimates and 72.8 ps once routed, and
func hold at FF missed by 27.2 ps after the route, because the repairs had timed the changed clock nets on
placement estimates. The balance is therefore off unless ``FLOW_ECO_CLOCK=1`` is set, until the nets that it
changes are routed before the repairs read them.

``clk_l2`` is balanced against ``clk`` this way, at the register clock pins. The SoC must deliver the two with their
rising edges aligned at the block's pins.

What the SoC sees
^^^^^^^^^^^^^^^^^

Each clock pin drives the root of its own trees. The mean insertion delays below were measured by
``make check-clock-tree`` on the database of the tree step, with parasitics estimated from placement, so they will
move somewhat once the block is routed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock pin
     - mean at SS
     - mean at FF
     - note
   * - ``clk``
     - 549 ps
     - 314 ps
     - reference for the port budgets on the west edge
   * - ``clk_l2``
     - 548 ps
     - 305 ps
     - aligned with ``clk`` at the pins, reference for the L2 port budgets
   * - ``pclk``
     - 106 ps
     - 57 ps
     - asynchronous, only the APB port budgets count from it
   * - ``test_clk``
     - 59 ps
     - 34 ps
     - to the divider flops, the group clocks add about 680 ps at SS

On that database the least shift stagger gap is 2.30 ns at SS and 2.35 ns at FF. Three targets are still missed: ``clk`` skew (80 ps at SS), the latest ``shift_clk0`` flop
(824 ps at SS), and the group means (25 ps apart at SS, 45 ps at FF). The last one comes from the flow measuring the
group clocks in its session with both corners loaded, which reads them differently from a session with one corner.
The SRAM clock pins of the tag macros also read up to 81 ps of slew at the typical corner, where every flop meets
60 ps.

Floorplan
---------

The core is a rectangle with an aspect of 1.6:1 (west and east edges long) at 50% utilization, and its outline is
computed by the flow from the synthesized area (see Sizes and margins). The coordinates below are for the planned
outline of about 135 um by 215 um and keep their order and sides on a larger core. The placement follows the data flow
from west to east: the core's issue queue and retire logic sit beyond the west edge, the L2 beyond the east edge, and
the APB and test controller to the south.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - west band (about 0 to 55 um)
     - issue and result registers beside their pins, pipe 0 in the north half and pipe 1 in the south half, with the
       micro-TLB, store queue and load queue between them at mid height
   * - tag macros (about 57 to 66 um)
     - ``u_tag_p0_k0`` and ``u_tag_p0_k1`` in the north half beside pipe 0, ``u_tag_p1_k0`` and ``u_tag_p1_k1`` in the
       south half beside pipe 1
   * - even data column (about 68 to 85 um)
     - ``u_data_w0_h0`` to ``u_data_w3_h0`` from north to south
   * - channel (about 85 to 93 um)
     - drivers and read muxes of the odd half
   * - odd data column (about 93 to 110 um)
     - ``u_data_w0_h1`` to ``u_data_w3_h1`` from north to south
   * - east band (about 110 to 135 um)
     - fill and evict buffer, ``clk_l2`` registers, probe logic, beside the L2 pins
   * - south end
     - APB registers, control registers, BIST controller and test clock divider, beside the south pins

The coordinates are a first plan. The flow places the macros by query and keeps the order and sides above.

- Every data macro is 16.72 um by 42 um and every tag macro 8.36 um by 28 um, with their pins on the west edge on M4.
  All macros keep the default orientation, so both data columns face their pins west. A column of four data macros
  is 168 um tall and fits the 215 um core with room for the APB block to the south.
- Pins: ``iss_*``, ``res_*``, ``cmt_*``, ``tlb_*``, ``clk`` (mid height) and ``rst_n`` on the west edge, ``l2_*`` and
  ``clk_l2`` on the east edge, APB, ``presetn``, ``pclk``, ``test_clk``, ``test_mode`` and ``scan_*`` on the south
  edge.
- Routing uses M1 to M7. Every third M7 track over the whole block is kept free by routing blockages for the core buses
  that cross the block north to south. M7 power straps are single-track width between the reserved tracks.
- Power grid: M1 and M2 rails, M5 and M6 straps over the cells and across the macros' M4 pins, and M7 to M9 straps up
  to the bumps. VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from the die's lower-left
  corner, for every i and j whose 16 um pad overlaps the die. Each bump feeds the M9 straps of its rail under the part
  of its pad that lies over the die.
- Scan groups are four regions of the floorplan with flop counts within 10% of each other, group 3 at the south end
  with the APB and pclk flops.

For the planned outline, 12 VDD bumps (x 25, 75, 125 and y 25, 75, 125, 175) and 15 VSS bumps (x 0, 50, 100 and y
0, 50, 100, 150, 200, those at x 0 and y 0 over the die in part) feed the grid. No point of the core is more than
47 um from a VDD bump (the north edge at x 100) or 43 um from a VSS bump (the east edge at y 175).

Pipeline
--------

Each pipe has the same stages. An operation accepted in cycle N is registered at the end of N.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - cycle
     - work
   * - I
     - N
     - issue registers and a two-entry skid a pipe, address add of the operation entering A, age of the pair
   * - A
     - N+1
     - cross-pair compare of VA[11:3], half grant and arbitration with drains and line transfers, SRAM address and
       enables to the data and tag macros, byte mask, micro-TLB lookup in the last A cycle. The address is in a
       register from the start of A. The byte mask and the lookup result are registered for M1.
   * - M1
     - N+2
     - data and tag macro read, tag compare against the registered PPN and way select, store queue compare on VA[11:3]
       (including the stores in M2 of both pipes in the same cycle), page compare against the registered PPN and choice
       of the youngest older entry, registered for M2
   * - M2
     - N+3
     - full cover or partial decision on the entry chosen in M1, miss and replay decisions, load queue checks, store
       queue write and merge
   * - M3
     - N+4
     - forwarding mux, byte alignment, sign or zero extension, result registers
   * - out
     - N+5
     - result on ``res_*``

Only A can wait. M1, M2 and M3 never stall, and replays are reported as results, so the issue queue reissues them and
the pipes keep moving. The skid holds up to two operations a pipe, so a wait of one cycle in one pipe, from the pair
rule for example, leaves that pipe one operation behind the other without stopping issue. Every operation in A waits in
the cycle after a micro-TLB refill or invalidate is taken. The refill request is registered before its VPN compare, so
the change is visible only from the second cycle after it is taken, and the wait keeps the interface rule that an
operation issued in the cycle of a refill sees it.

The issue registers, pipes and result stage take a flush from a register, one cycle after ``cmt_flush``, while the
queues take it at once. An operation taken in the flush cycle is then still in A or the skid, where the registered flush
finds it. A flush clears the valid bit of an operation in A but does not remove it, so a killed operation still uses its
A cycle. A pipe compares the flush at the port with its M1 operation and registers the kill for M2, which is the kill
that the registered flush would give one cycle later.

Pair rule in A. The pair proceeds together when the two use different halves, or when both are loads of the same
doubleword. A pair that touches one doubleword and includes a store, or two narrow accesses to one half in different
doublewords, makes the younger wait one cycle. A whole aligned doubleword store takes no half but still counts for the
same-doubleword rule. Age within the pair comes from the ids, and either pipe may hold the older operation.

Two passes. A load that crosses a doubleword or a line is split by its own pipe. The first pass takes the lower
doubleword and the second the next one, with its own micro-TLB lookup. The A stage holds the pipe for one cycle to
insert the second pass, and one result is returned after it. The hit latency bound applies to aligned loads only.

Tag rows. A pipe operation never reads a tag row in the cycle in which it is written. The arbiter in A holds an
operation whose set is written by a fill, probe, eviction, maintenance step or first drain to a clean line in the same
cycle. The design therefore never relies on the macro's read-during-write behaviour.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - function
   * - ``lsu_issue``
     - issue registers and two-entry skid a pipe, address add into A, age of the pair, ``iss_ready``
   * - ``lsu_agu``
     - address add of the operation entering A, page number moved by one at most
   * - ``lsu_bank_arb``
     - cross-pair compare, half grant, and arbitration of the macros between pipes, drains and line transfers
   * - ``lsu_tlb``
     - 16 entries in flops, two lookup ports in A, round-robin refill
   * - ``lsu_tag_ctrl``
     - tag compare, parity, hit and state, reset walk, maintenance walk, pseudo-LRU and victim choice
   * - ``lsu_pipe``
     - M1 and M2 of one pipe (two instances): micro-TLB result, tag and way select, store queue and miss decisions
   * - ``lsu_stq``, ``lsu_stq_prefix_or``
     - store queue with merge, forwarding, drain, victim and surrender queries
   * - ``lsu_ldq``
     - load queue and ordering checks, one doubleword an entry
   * - ``lsu_cross_check``
     - ordering check of the first doubleword of two-pass loads, four entries and a spill slot
   * - ``lsu_result``
     - M3 forwarding mux, alignment, extension and result registers
   * - ``lsu_miss_ctrl``
     - core side of misses, fills, evictions and probes, the commit handshake
   * - ``lsu_l2_if``
     - ``clk_l2`` side: two fill and evict entries with line buffers, the probe buffer, the channel registers
   * - ``lsu_apb``, ``lsu_ctrl_regs``
     - APB registers and crossing, ``clk``-side registers
   * - ``lsu_bist``
     - March C- on all twelve macros
   * - ``lsu_sram_data``, ``lsu_sram_tag``
     - macro wrappers with the BIST port
   * - ``lsu_test_clock``, ``lsu_clock_mux``, ``lsu_clock_gate``, ``lsu_reset_sync``, ``lsu_sync``
     - test clock divider and scan enable retiming, group clock mux, clock gate, reset synchronizer, two-flop
       synchronizer

Data and tag macros. The data macro of way w and half h is ``u_data_w{w}_h{h}``, addressed by VA[11:4] (set and
doubleword pair). A load reads all four ways of its half and selects in M1. The tag macros ``u_tag_p{p}_k{k}`` hold ways
2k and 2k+1 of pipe p's copy, one row a set. A 32-bit way entry holds PA[39:12] in bits [27:0], the state in [29:28]
(0 invalid, 1 shared, 2 modified), the dirty bit in [30] and even parity in [31]. Fills, probes, evictions,
maintenance, the reset walk and the first drain to a clean line write both copies in the same cycle, so the copies never
differ.

Tag parity. A way entry with bad parity is treated as invalid, so the access misses. The line is recorded in
ERR_ADDR and ERR_ADDR_HI if it is the first since the last clear, and the error count is raised. A dirty line with
bad parity is lost, and the error status is the only report of it.

Store queue
-----------

Each entry holds the whole merged doubleword of its address, its own byte mask, PA[39:3], its way and its state
(executed, committed, flagged). An entry becomes executed only when the store hits a modified line, is aligned within
its doubleword and is permitted. A store that misses, faults or is misaligned does not enter.

Merge (R1, S1). The data macros have no write mask, so every drain writes a whole doubleword and each entry must hold
the doubleword as it stands after its own store in program order.

- The old doubleword of an executing store comes from the youngest older executed entry to the same doubleword, and
  from the cache otherwise. For a narrow store this is why it takes its half in A.
- When store S executes, each of its bytes b is written into every younger executed entry E to the same doubleword
  that does not own b, unless an entry between S and E (younger than S, older than E, same doubleword, executed)
  owns b. Without the exception a late older store would overwrite bytes that a store between them wrote.
- Two stores of one pair never touch the same doubleword, by the pair rule, but both may write the queue in one cycle.

Forwarding. A load in M1 compares VA[11:3] with every executed entry and with the stores in M2 of both pipes in the
same cycle, whose entries are written at the end of that cycle. It also compares PA[39:12] with the PPN registered from
the micro-TLB, and registers the youngest older entry that overlaps. The youngest older entry that overlaps the load decides. If it covers every load byte, M3 forwards its doubleword.
If it covers only part, the load replays with status 2 and marks that entry urgent. Entries that overlap no load byte
are skipped. A drained entry keeps its data and address for a load that selected it earlier, but a new M1 search
never matches it, because its line may since have been probed and written by another agent. A load in M2 in the
same cycle as the write of a new store into that index takes the cache data, which already holds the drained store
because the drain happened at least four cycles earlier.

To shorten M2, the age selection is done in M1. A registered matrix records which entries share a page (N(N-1)/2
flops, written from the page compare of each store in M2), so M1 keeps only the youngest older candidate of each page,
picks the load's page and registers the choice.

Ordering. A store in M2 sends its doubleword and bytes to the load queue, which flags every younger load that
completed M2 with status 0 in an earlier cycle and overlaps it in at least one byte. Loads behind the store in the
pipes find it by forwarding. Since a pair never shares a doubleword when a store is in it, the other pipe's M2 load
needs no check.

A load queue entry holds one doubleword, the second one for a two-pass load. The first doubleword of a two-pass load is
checked by ``lsu_cross_check``, which keeps only PA[20:3] to halve its comparators. Each such load takes one of its
four entries when its first pass completes and holds it until commit, so stores and surrenders between the two passes
find it. The entry is written from registers one cycle after the first pass's M2, which keeps the store queue compare
off the allocation, and a store in M2 or a surrender in that cycle is checked on the way in. A second pass that does
not complete frees the entry unless it is flagged, because the load is issued again. A load that finds all four held
goes into the spill slot and is flagged at once, and a store that aliases in PA[20:3], or the surrender of a line that
matches in PA[20:6], flags such a load as well. These flags cost a flush and a reissue, never a wrong value.

Drain (R4, S3). Each half drains separately, from its oldest committed entry. The candidate of each half is chosen from
a register, so a committed store can be granted its half two cycles after its commit, and a half can then drain one
store every cycle. The address, way and index of the chosen entry are registered. Its data and page are read from the
entry in the drain cycle, because a committed entry is never written. A drain writes the merged doubleword, and when the line's dirty bit is clear both tag copies are
written with dirty set two cycles after the drain, through the registered tag write port. That tag write owns the port
in its cycle. Drains wait while the first pass of a two-pass load is in M1 or M2, or waits for its second pass after
finding a partial overlap, because that load's one result must come before the drain report that could wake it. Each
half is granted in this order of priority: an urgent drain, a fill write, the pipes, an ordinary drain. A drain is
urgent when:

- the queue has two or fewer free entries (from a registered count, so one cycle late),
- a surrender waits for committed stores of its line,
- an entry is urgent, because a load replayed with status 2 on it or a fill waits for it to leave its way. The mark
  stays until the entry drains.

Without the last case a stream of reissued loads that keep replaying on one committed store can hold its half for ever,
and the store never drains. Stores to different halves can reach the cache out of program order. No other agent can see
this, because a probe waits until the committed stores of its line have drained.

Victim rule and surrender
-------------------------

A fill needs a way of its set. Victim choice compares the set with the store queue and the other fill entry:

- a way reserved by the other fill entry is never chosen,
- a way holding committed stores is never chosen, because its stores must drain into it,
- a way holding a line that the oldest uncommitted operation has accessed since the last commit is never chosen,
  so younger fills cannot evict that line before the operation has read it,
- among the rest an invalid way is taken first, then the pseudo-LRU way with no queued store, then a way with only
  uncommitted stores,
- if every way holds committed stores, the fill waits, the committed stores of the pseudo-LRU way (or of the first
  way that is not excluded above) are made urgent for 15 cycles, and the choice is made again. Committed stores
  always drain, so the fill goes on.

The pseudo-LRU bits are not reset, because their start value only decides which of the acceptable ways is taken.

A store that hits a line already chosen as a victim, or a shared line, is a miss. A store to a shared line starts a
read for modified into the way that holds the line. The shared copy stays readable until the fill for modified
overwrites its way, and the line is not surrendered first, because any remote write to the line has to probe it.

Surrender is the removal of a line while stores or loads of it may be in flight, for a probe or an eviction. Pipe
operations are not held meanwhile. Those that read the old tag are flagged instead. It runs in this order:

1. ``cmt_ready`` falls. The unit waits one cycle, so that commits taken in the cycle before have landed (S2).
2. The store queue looks for committed stores of the line. If there are any, they are made urgent and the unit waits
   until they have drained. This covers an eviction whose line gained committed stores after its victim choice.
3. The tag row is read again, since drains may have set the dirty bit during the wait, and both tag copies are written
   invalid. Operations that read the tags from then on miss.
4. The unit waits two cycles, so that every operation that read the old tag has finished M2 and is in a queue.
5. Every uncommitted store of the line is flagged for reissue, and the load queue flags every executed, uncommitted
   load of the line (S5).
6. ``res_reissue`` and ``res_violation`` show the oldest flagged store and load, and ``cmt_ready`` rises one cycle
   later.
7. A dirty line is read into the probe buffer or the entry's line buffer (four cycles). Then the probe is answered or
   the entry hands its messages to the ``clk_l2`` side.

Without step 1 a store commit taken in the same cycle as the classification could commit a store whose line has gone
(S2). With one cycle less in step 4, a store that read the tag in the cycle of the invalidation still hits and
reaches M2 only as the flags are taken, so it is not flagged, commits once ``cmt_ready`` rises and stays queued for a
line that has gone (run ``pipe_early_classify`` under Findings of the protocol models). Without the load check for
evictions, a load that read a line before it was evicted would not see a later remote write that the L2 no longer
probes this unit for, and a younger load of the same address could return the newer value ahead of it (S5).

A flagged store never drains, is never chosen by a victim or surrender query, and is never counted as committed.
It still forwards and merges until the flush that the core issues removes it, which is harmless because every
younger operation is flushed with it. A flagged load stays flagged until it is flushed.

L2 channels and coherence
-------------------------

The L2 is inclusive and keeps the four cores coherent with invalidating probes. The line states are invalid, shared
and modified, and a dirty bit marks a modified line that has been written. The messages and the rules that the L2 keeps
are in the interface specification, section L2 channels.

Fill and evict entries. Each of the two entries handles one miss from allocation to completion:

1. The miss allocates the entry with the line and read type (shared for a load, modified for a store). A miss to a
   line that an entry already has joins it, so a line has at most one entry. A load allocates on the tag miss alone,
   before the store queue and flush decisions settle, to keep them off the allocation path. A load that is forwarded,
   replays with status 2 or is flushed can therefore start a fill that no operation waits for. Once the oldest
   uncommitted operation has found both entries busy, a younger miss allocates only while the other entry stays
   free, so the oldest operation takes the next entry that frees. The rule ends when it allocates or commits.
2. Victim choice reserves a way. A valid victim is surrendered as above, and a dirty one is then read out of the
   macros into the entry's line buffer in four cycles (two doublewords a cycle, one from each half).
3. The entry hands its writeback (two beats) and its read to the ``clk_l2`` side together. ``lsu_l2_if`` sends
   writebacks first, then the probe acknowledge, then reads. No read is handed over or sent while any writeback is
   owed, which includes a writeback whose victim is still being read out of the macros. Otherwise a read of the
   line just evicted could reach the L2 ahead of its writeback and be filled from stale data. A read of a line
   whose writeback the other entry has not yet had acknowledged also waits, but its own entry's writeback does
   not. That writeback is handed alone and the read at a later common edge, because a probe of the victim line
   waits for the hand-off with ``l2_rsp_ready`` low, and no acknowledge can arrive meanwhile. A clean victim is
   dropped without a message.
4. Fill beats land in the line buffer. When both are there, the line is written into the reserved way in four cycles,
   doublewords 2k and 2k+1 in cycle k, and both tag copies are written with the granted state one cycle after the
   last, through the registered tag write port.
5. The entry is released once the line is written and the writeback acknowledge, if any, has arrived. Only one entry is
   released per common edge, so each release has its own ``res_fill_done`` pulse, three cycles later. The delay places
   the pulse after the result of every operation that named the entry and no later than the first result that can name
   its next use. Releases wait while the first pass of a two-pass load is in M2, or waits for its second pass after a
   miss, for the same reason as drains. The pulse is also given for entries started by flushed operations and for
   maintenance writebacks.

Probe buffer (S4). With only two entries, a probe answered from a fill entry deadlocks as soon as both entries hold
reads whose fills wait behind the probe on the response channel, whatever the state of the probed line. The probe
buffer (id 2) is a third line buffer that answers every probe and is emptied by ``l2_req`` alone. It holds one probe,
and ``l2_rsp_ready`` is low for every response type from the ``clk_l2`` cycle after a probe is taken through the
``clk_l2`` cycle after the last beat of its acknowledge is taken. Every probe looks its line up in the tags. A probe
for a line:

- that is not held and not in any entry is answered without data at once,
- that is held is surrendered as above and answered with data when dirty, without data otherwise,
- whose fill has arrived in an entry but is not yet written waits for the tag write, then is handled as a held line,
- whose read is sent but whose fill has not arrived is answered without data at once when the line is not held. The
  response channel is ordered, so the L2 sent the probe before it granted the fill, and the probe refers to a copy
  that the unit has already dropped. When the line is held shared for an upgrade, it is surrendered as a held line
  and the upgrade's fill still writes the reserved way,
- whose writeback waits in an entry waits until the writeback has been handed to the ``clk_l2`` side, then is
  answered without data. The acknowledge leaves after the writeback's last beat, so the L2 has the data first.

A probe answered at once still waits for the engine's current job (a fill write, or a victim or maintenance step,
whose surrender can wait for the committed stores of its line to drain), for the writes of fills that have already
arrived, for the tag write of a drain, and for writebacks already handed to ``lsu_l2_if``, which sends them first. It
never waits for a response beat.

Sequencing between the two clock domains. ``lsu_miss_ctrl`` on ``clk`` sends commands to ``lsu_l2_if`` on ``clk_l2``
as one-cycle pulses at common edges. Line data moves through the line buffers, which are written on ``clk_l2`` and
read on ``clk`` (and the reverse), with the entry state saying which side owns them.

Maintenance. Invalidate all walks every set and writes invalid into every way, dropping dirty data. Clean and
invalidate all first writes back every dirty line through the fill entries. Both start only when no committed store
is queued and no fill is outstanding, and hold the issue port low while they run. Uncommitted stores and executed
loads of the lines found are flagged as in a surrender. Probes are served between sets.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``clk_l2``, ``pclk``
   * - ``shift``
     - 1
     - free, timed
     - group g on phase g, ``shift_clk0`` to ``shift_clk3``, 10 ns
   * - ``capture``
     - 1
     - free, timed
     - every group on phase 0

Scan is full muxed-D with synchronous resets, in eight chains and four stagger groups (chains 2g and 2g+1 in group g).
No chain crosses a group, and lockup latches are placed where a chain passes between clock trees inside a group.
``scan_out`` is tied 0 and ``scan_in`` is unread in the RTL, because the flow stitches the chains.

Phases. ``lsu_test_clock`` runs a two-flop Johnson counter on ``test_clk`` (400 MHz). Its four states give phase[0] to
phase[3], each 100 MHz with 50% duty and 2.5 ns after the one before. The counter is held at the phase-0 state while
``test_mode`` is 0, so the phase follows from the first ``test_clk`` edge of a pattern and the scan pins can be timed
against their group's clock. The hold is synchronous, so ``test_clk`` must give at least one rising edge while
``test_mode`` is 0. The group clocks are flops on ``test_clk``, so they cannot glitch, and a group clock rises only
where its selected phase rises. The edge times at the pins are given in the interface specification, section Test
pins.

Group clocks. Each group has an ``lsu_clock_mux`` for ``clk`` (``u_clk_mux_g{g}``), one for ``clk_l2``
(``u_clk_l2_mux_g{g}``), and group 3 one for ``pclk`` (``u_pclk_mux``). The mux selects on ``test_mode`` alone. The RTL
clocks every flop from the group 0 mux of its clock, and the flow reconnects each flop and macro clock pin to the mux
of its stagger group by location after placement. The unused muxes carry a keep attribute. ASAP7 has no mux cell, and
a mux is binate in its select, while every ASAP7 cell but XOR and XNOR is unate. ``lsu_clock_mux`` is therefore one
AO22 on the clock path, with the select inverter on the static ``test_mode`` net.

Scan enable retiming (S6). One ``scan_en`` pin cannot switch cleanly between group edges 2.5 ns apart, because the
groups sample it at different times. ``lsu_test_clock`` registers ``scan_en`` on the free-running phase 0 (not the
gated group 0 clock). A shift period is idle, with no edge on any group clock, when the last two phase-0 samples
differ. Each change of the registered value, in either direction, therefore gives one idle period, and the change
from staggered phases to the common capture phase has no short pulse. Two more idle periods follow the rise of
``test_mode``, and ``scan_en_group`` is forced to 0 while ``test_mode`` is 0. The clock gates' test enables are driven
by ``scan_en_group`` of their group (group 0 in the RTL, reconnected by the flow).

Each group's enable is retimed from the phase-0 sample of the previous period, which changes only at the start of
an idle period, on a phase edge that lies at least 2.5 ns from both that group's shift edge and the common capture
edge. Group g shifts at 2.5g ns into the period and captures at 0 ns:

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 14 14

   * - group
     - retiming edge
     - shift setup
     - shift hold
     - capture setup
     - capture hold
   * - 0
     - falling phase 0, 5.0 ns
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns
     - 5.0 ns
   * - 1
     - falling phase 1, 7.5 ns
     - 5.0 ns
     - 5.0 ns
     - 2.5 ns
     - 7.5 ns
   * - 2
     - rising phase 1, 2.5 ns
     - 2.5 ns
     - 7.5 ns
     - 7.5 ns
     - 2.5 ns
   * - 3
     - rising phase 1, 2.5 ns
     - 5.0 ns
     - 5.0 ns
     - 7.5 ns
     - 2.5 ns

The figures are ideal edge distances. The group trees arrive about half a nanosecond after the retiming flops'
clocks, which costs the hold side that much and gives it to setup, so every enable keeps about 2 ns each way with no
delay buffers.

Macro hold in shift. A flop on the falling edge of ``test_clk`` samples the same idle-period value and, with
``test_mode``, holds every data and tag macro's enables off while the groups shift, so shift patterns neither write
the macros nor draw macro current. Its edge lies 1.25 ns from every group edge. In capture the enable is low and the
macros work as in functional mode.

In layout the groups are horizontal bands filled from the south by the mean height of each unit, where a unit is an
ungated flop or a clock gate with all its flops. Group 3 holds every ``pclk`` flop. Each chain visits the ``clk``
flops of its group first, then the ``clk_l2`` flops and in group 3 the ``pclk`` flops, each in serpentine stripes of
twenty rows, with a lockup latch at each change of tree. The flow writes the chains to ``scan_chains.json``.

Clock gates. ``lsu_clock_gate`` (ICGx1) gates the register banks of the store queue, load queue, micro-TLB, fill
buffer and L2 channel registers.

BIST. ``lsu_bist`` runs March C- with the backgrounds 0x00..0 and 0x55..5 on all twelve macros in parallel at ``clk``
speed. The data macros take 256 words and the tag macros 64 words, and the tag macros take part only while the
address is below 64 and wait for the rest of each element. A start waits until the unit is quiet (pipes empty, both
fill entries free, no probe, no committed store, no maintenance), with the issue port low from the write on. While
BIST owns the macros, the functional side is ignored, and the issue port, ``tlb_ready`` and ``l2_rsp_ready`` are low.
A tag reset walk follows. March C- makes ten accesses a word, so a run takes about 2 x 10 x 256 = 5,120 cycles plus
the walk.

Sizes and margins
-----------------

Store queue depth. ``SQ_DEPTH`` sets the store queue and is the one setting that moves the load-and-store throughput
of the workload run. We measured ``load_store_pct`` on the workload run with the depth taken from ``lsu_pkg``:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - ``SQ_DEPTH``
     - ``load_store_pct``
   * - 12
     - 85.3
   * - 16
     - 92.8
   * - 20
     - 96.8
   * - 24
     - 99.1

The goal is 95, so 20 is the smallest depth that meets it, and the design uses 20. The block is above the planned 50,000
placed cells at every legal depth (about 67,000 synthesized cells at 12). Sizing the queue for the block nearest 50,000
cells would give 12 and miss the throughput goal by about ten points, so the goal takes precedence.

Cells by unit. The flow's per-module count at depth 16 on the current RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - cells
     - planned
   * - store queue
     - 21,977
     - 12,000
   * - micro-TLB
     - 6,778
     - 6,000
   * - L2 side
     - 6,181
     - 5,500 with the fill buffer
   * - miss control
     - 5,799
     -
   * - load queue
     - 5,649
     - 4,000
   * - pipes (both)
     - 3,712
     - 6,000
   * - issue
     - 3,456
     -
   * - tag control
     - 3,217
     -
   * - result (both)
     - 2,972
     -
   * - cross check
     - 1,738
     -
   * - bank arbitration
     - 855
     -
   * - address generators
     - 560
     -

The APB, control registers, BIST and test logic are not in the list. The store queue takes about 1,374 cells an
entry against the planned 750 (R10), so depth 20 adds about 5,500 cells to the count at 16 and brings the store
queue to about 27,500.

Core size. The outline was set at RTL freeze from the synthesized cell area and the macro area at 50% utilization
and 1.6:1, with the width rounded to whole M7 reservation periods (0.192 um) and the height to whole rows (0.27 um).
Six rows (1.62 um) lie between core and die on every side. Since the freeze the floorplan takes the core width and
height as fixed figures from the flow settings, so closure changes to the netlist move the utilization and not the
outline. The macros take a fixed area:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - macro
     - count
     - area (um2)
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 8
     - 5,618
   * - ``fakeregfile_64x64``, 8.36 x 28 um
     - 4
     - 936
   * - total
     -
     - 6,554

The planned outline of about 135 um by 215 um came from 50,000 cells at an estimated 0.16 um2 each (8,000 um2), which
with the macros gives 29,108 um2 of core at 50% utilization. The frozen RTL (see RTL freeze below) synthesizes to
75,951 cells of 9,862 um2, so the outline is:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 143.424
     - 229.500
     - 32,916
   * - die
     - 146.664
     - 232.740
     - 34,135

The aspect is 1.600, with the west and east edges long.

Stage budgets at the slow corner (SS, 0.63 V, 100 C). A path of delay d, from the launching clock pin to the capture
pin, meets setup when 1.05 d + 33 ps + 25 ps <= 1111 ps, with the 5% OCV derate on the data path, 33 ps setup
uncertainty and about 25 ps flop setup (estimate). The limit is d <= 1003 ps.

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - stage
     - path
     - delay (estimate)
     - margin
   * - A
     - VA[11:3] compare of the pair from the registered address, half grant, macro address and enable, 55 ps derated
       macro setup
     - 0.77 ns
     - 233 ps
   * - M1
     - tag macro 240 ps derated clock-to-output, tag compare, way select (logic in LVT)
     - 0.94 ns
     - 63 ps
   * - M1
     - the same with every cell in RVT
     - about 1.06 ns
     - about -60 ps
   * - M2
     - PA compare over every entry, age mask, youngest older select, replay decision
     - 0.95 ns
     - 53 ps

M1 is the tightest stage and misses by about 60 ps in RVT alone, so its logic is planned in LVT. With M1 in LVT, M2 has
the smallest margin and is the first place we look after synthesis. The M2 row predates the move of the age selection
into M1 (see Store queue), which leaves M2 with a registered choice, and has not been estimated again. The A and
M1 rows likewise predate the move of the micro-TLB lookup from M1 into A. The address is added on the way into A, so the
lookup starts from flops, and M1 starts from a registered PPN. SLVT is kept for repair, within the
specification's limit of 25% of instances. The macro figures are the typical-only fakeram view derated by 10% (218 ps
clock-to-output to 240 ps, 50 ps setup and hold to 55 ps), so every budget that contains a macro is an estimate until a
slow-corner macro model exists.

Port budgets. Outside delays are taken from the clock period, with the setup uncertainty, to give the time inside the
block:

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - ports
     - clock
     - outside
     - inside
     - note
   * - ``iss_*``, ``cmt_*``, ``tlb_*`` inputs
     - ``clk``
     - 500 ps
     - 578 ps
     - to the first flop; ``iss_base`` and ``iss_offset`` pass the address add first
   * - ``res_*`` and ready outputs
     - ``clk``
     - 555 ps
     - 523 ps
     - from a flop (and the reset AND for readies)
   * - ``l2_*`` both ways
     - ``clk_l2``
     - 445 ps
     - 1744 ps
     - across the east band
   * - APB
     - ``pclk``
     - 4 ns
     - 5967 ps
     -
   * - ``scan_*``
     - own group clock
     - 4 ns
     - 5967 ps
     - shift and capture

The west outputs leave registers placed by their pins, so 523 ps covers the clock insertion, clock-to-output and the
pin buffer. The 256-bit L2 channels have 1744 ps, which covers the distance from the east band to the pins even with a
third of M7 taken.

Shift stagger. The phases are 2.5 ns apart at the divider. The target is 2 ns or more between groups at the flops, so
the clock trees of two groups may differ by up to 0.5 ns in insertion delay.

IR drop. The limit is 3% per rail at 1.25 times the power of each worst mode. Static drop is linear in current, so this
is 3% / 1.25 = 2.4% at the workload's own power, which is the figure signoff checks (15.1 mV at 0.63 V). The bumps
land on the block's own M9, so no other level of grid lies between them and the block and the whole budget is the
block's. The SRAM power taken for the workload is 1.5 mW for each data macro and 0.8 mW for each tag macro in every
access cycle. Two loads a cycle read all eight data macros and all four tag macros, so the macros take up to 15.2 mW.
The logic power comes from the activity of the dual-load phase of the workload run. It issues 5,000 pairs of
operations with about one store in eight, and every 1,000th pair goes to two cold lines, so it runs at about 1.5 loads
and 0.2 store drains a cycle with a refill every 400 cycles and a writeback every 600. The run prints the window as
``dual_drain_start_ns`` and ``dual_drain_end_ns``, leaving out 300 operations at each end. Shift mode, with 50% flop
toggle, is checked by the project's own script to the same 2.4%.

RTL freeze
----------

The RTL was frozen at commit bfbb363, with ``SQ_DEPTH`` 20, after the third round of timing fixes, and the outline
given under Core size was fixed with it. Two routed passes and their sign-off runs were built from the frozen RTL.
The changes below were made to the design under sign-off afterwards, each to close a failing check or a finding.
They are ordinary RTL changes, synthesized with the rest. The eco/ patch mechanism is kept for changes asked for as
an ECO after release, and none of these is one. Four design faults were mended at 6310193 in the same way, with a new
synthesis and layout, and their causes and tests are kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - change
     - reason
     - run that shows it fixed
   * - ``pready`` gated by the ``pclk`` reset synchronizer, as the other ready outputs are
     - sign-off gate simulation failed on every run (cycle 4 or 7, from random and all-ones starts) with ``pready``
       high while ``presetn`` was low, because ``pready`` was a register with a synchronous reset
     - the bench check of ``pready`` while ``presetn`` is low (the RTL bench starts from zeros, so the random and
       all-ones starts are reached in sign-off gate simulation)
   * - scan enable retimed on edges 2.5 ns or more from the group's shift and capture edges, with no delay chain
     - the frozen RTL changed each group's enable on its own shift edge, so the flow added chains of 8 to 11 hold
       buffers, which left capture 0.503 ns short of setup on group 3 while shift kept 190 ps of hold at FF
     - sign-off slack in shift and capture at SS and FF, and the slack at every scan enable pin in the run record
   * - data and tag macro enables held off while the retimed scan enable is asserted
     - the frozen RTL left the macros free in test, so shift patterns wrote them at random, and the shift IR figure
       left their power out
     - the macro enable checker in the scan test (``make macro-hold-rtl``) and in the netlist scan simulation
   * - the issue-port address added before the skid mux, in carry-select form
     - func setup failed by 91 ps at SS on 602 endpoints from ``iss_base`` through the add into ``u_issue.a_op``
     - sign-off func setup at SS
   * - synthesis keeps the written state encodings (``synth -nofsm``)
     - the sign-off RTL check could not pair ``u_miss_ctrl.state``, ``u_miss_ctrl.job`` and
       ``u_l2_if.second_source``, which synthesis had recoded one-hot under the binary names
     - the sign-off RTL check

Known weaknesses left in the RTL:

- the macro enable hold in shift and the tag walk's start after BIST cannot be seen at the ports, so the bench cannot
  catch a fault in either (signoff/pending),
- the tag parity and error status logic is excluded from coverage, because no input can make a parity error.

Findings of the protocol models
-------------------------------

We checked the L2 message protocol and the pipeline's queue and replay rules with two Murphi models, written before
the RTL. Both are in ``model/murphi`` and run with the rumur model checker. ``make model`` builds every run, checks
that the passing runs pass and that every run with a rule broken on purpose fails with its expected message, and
prints one line per run. It is not part of CI. Each run is a copy of a model with a few constants changed by ``sed``
in ``mk/model.mk``, so both models carry their rule switches and sizes as constants at the top. The rules that the
models settled are stated in the sections above and in the interface specification. Here we give what the models
cover, how the runs went and which fault each broken rule shows.

L2 message model
~~~~~~~~~~~~~~~~

The model holds one L2 with an inclusive directory, this unit and one other cache. The unit has its tags, the two
fill and evict entries (ids 0 and 1, each able to hold a writeback and then a read) and the probe buffer (id 2). The
other cache is a plain MSI cache with one read in flight. Each direction between the L2 and a cache is an ordered
FIFO of depth 2, and a sender puts a message into it only when it is not full, which stands for valid and ready. The
messages are the request and response types of the L2 channels. A data message is one FIFO element, because its two
beats are never interleaved with another message.

Data is tracked as whether a copy holds the latest write of its line. This relabels the values so that the latest
one is always the same symbol, which keeps repeated stores from multiplying the states. A store makes every other
copy of its line stale, in the other cache, the L2, the entries, the probe buffer and the channels.

The model checks:

- single writer: a line that is modified in one cache is held by no other cache,
- one way per line in the unit,
- every valid copy in either cache holds the latest value, which is what any load would return,
- the directory includes every copy and records a modified copy as modified,
- no unexpected message: a fill or writeback acknowledge that no entry waits for, a writeback from a cache that the
  directory does not record as the owner, a probe acknowledge without a probe, a read on a busy id,
- no deadlock, and that every transaction can complete from every reachable state (rumur's liveness, checked as
  "a quiescent state is reachable").

It leaves out:

- beats, the ``clk`` and ``clk_l2`` crossing and all cycle timing. Every step is an atomic move, which covers any
  timing,
- the pipeline. Loads are checked through the copy invariant, stores are a move on a modified line, and probes do not
  wait for committed stores, which the pipeline model covers,
- L2 evictions and their back-invalidation probes, a second other cache, more than one read in flight in the other
  cache, maintenance and tag parity.

The full run has two lines and two ways. The S4 run has three lines and three ways, so that a dirty line and two
reserved ways can coexist. To finish in time, its other cache only reads for modified and never writes back, and the
L2 grants exactly what was asked.

Pipeline model
~~~~~~~~~~~~~~

The model steps the two pipes cycle by cycle, with one rule for the clock. Stages A, M1, M2 and M3 hold one
operation each, and only A waits. The program has three stores and two loads in program order on two doublewords.
Doubleword d lies in half d and in line d, the two lines share one set of two ways, and a byte lane stands for a group
of bytes. Store k writes the value k + 1 and the other agent writes 6, so every byte names its writer. In each cycle
the core may issue any ready operation on either pipe and commit up to two operations in order. It flushes from the
oldest flagged operation in the cycle after the flag is raised.

The model contains the store queue with merge and forwarding (S1), the M1 search with the bypass from M2, the load
queue with its ordering check, the per-half drain with its urgent priorities (S3), the victim rule, probes and
evictions with the commit handshake (S2, S5), and misses, fills and replays with status 1 and 2. The stalls are the
pair rule, the half grant, and the drain and fill taking a half first.

The model checks:

- at commit, each load returns for every lane the value of the youngest older store in program order that has not
  drained, or else the coherent value (memory, including the other agent's writes),
- at each drain, the doubleword holds the store's own lanes and the coherent value in every other lane, which is the
  program-order merge,
- a flagged operation is never committed, and a committed store keeps its line,
- an urgent committed store waits at most three cycles for its half. The limit is the model's own figure, not a
  requirement on the unit,
- no deadlock. The runs without probes, evictions or filler loads check that the program can complete from every
  reachable state (liveness). The others check only for a state whose every move is a self-loop.

It leaves out:

- all programs but two. Program 0 puts all five operations on one doubleword (stores to lane 0, lane 0 and lane 1
  around a load of both lanes). Program 1 uses both halves with a whole-doubleword store, a partial overlap and a full
  cover,
- store 3 (lane 1 of doubleword 0) of program 1 in the runs with a probe or an eviction, so that they finish in time.
  Load 4 is then covered by the whole-doubleword store 0, and no line holds two stores, so a surrender of one line
  while the other line has stores is not checked with a merge into an older entry or with forwarding from a narrow
  store. Program 0 checks both under a probe or an eviction, but with the other line idle,
- more than one probe and one eviction a run, and more than one surrender at a time,
- shared lines and upgrades, line-crossing and misaligned accesses, the micro-TLB, status 3 to 6, ids and their wrap,
  and maintenance,
- the drain priority for two or fewer free entries, which never applies with three stores, and the pair rule for two
  narrow accesses to one half in different doublewords, which cannot arise with one doubleword a half,
- the length of line transfers. A fill takes one cycle of both halves instead of four, and reading a line for an
  eviction or a dirty probe takes no half,
- the result register. The result leaves at the end of M3.

Runs
~~~~

Times are wall clock with four threads and vary from run to run with the load of the machine. The liveness check
takes most of the time of the runs that have it. Every run in the table passes, and so does ``make model`` as a
whole.

Program 1 with all five operations ran past five minutes under a probe or an eviction, even with the core cut to one
issue a cycle, so these two runs leave out store 3 and keep dual issue. They are the only runs in which both ways hold
queued stores. The eviction run checks the victim rule's choice of a way whose stores are all uncommitted while the
other way holds committed stores, and the witness run ``pipe_victim_reached`` shows that this choice is reached.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 10 12

   * - run
     - configuration
     - states
     - time (s)
     - result
   * - l2_full
     - two lines, two ways, all traffic
     - 1,487,917
     - 45
     - pass
   * - l2_s4
     - three lines, three ways, other cache reads for modified only
     - 2,421,335
     - 155
     - pass
   * - pipe_merge
     - program 0
     - 45,108
     - 15
     - pass
   * - pipe_halves
     - program 1
     - 49,079
     - 14
     - pass
   * - pipe_probe_0
     - program 0, one probe
     - 2,184,123
     - 98
     - pass
   * - pipe_probe_1
     - program 1 without store 3, one probe
     - 3,252,368
     - 94
     - pass
   * - pipe_evict_0
     - program 0, one eviction
     - 2,263,392
     - 106
     - pass
   * - pipe_evict_1
     - program 1 without store 3, one eviction
     - 3,289,542
     - 89
     - pass
   * - pipe_fillers
     - program 0, other loads on either half
     - 45,108
     - 4
     - pass

Counterexamples
~~~~~~~~~~~~~~~

Every rule that has a switch in a model was broken once, and each such run must fail. ``make model-traces`` copies
the rule sequence of each failing run to ``tests/cases/murphi/<run>.trace`` as the stimulus of a directed bench test.
The verifier runs on four threads, so the stored trace can differ in detail from run to run, and the descriptions
below give the case that each trace shows.

Two witness runs show that a case is reached, each with an invariant that fails when the case occurs. In
``l2_s4_reached`` the case is both entries waiting for fills while the probe buffer looks up a line that is dirty in
the unit, and it is reached after 18 steps of the S4 run. In ``pipe_victim_reached`` it is the choice of a victim way
whose stores are all uncommitted while the other way holds a committed store, in the run ``pipe_evict_1``. In its
shortest trace the fill of the unrelated line
arrives first, stores 0 and 1 execute on both pipes, store 0 commits, and the victim rule takes the way of line 1
because the way of line 0 holds a committed store.

All twelve runs fail as intended. Their times and state counts vary with the search order of the four threads. In
the last run each took at most one second except ``pipe_no_handshake`` (19 s) and ``pipe_evict_no_lq`` (24 s, and
82 s in an earlier run).

.. list-table::
   :header-rows: 1
   :widths: 17 20 45 18

   * - run
     - broken rule
     - what happens
     - rule kept
   * - l2_no_fill_wait
     - a probe is answered at once while a received fill of its line waits to be written
     - The unit reads line 1 and the L2 grants it modified. The other cache then reads line 1 and the L2 probes the
       unit. The fill is in entry 1 but not yet written, so the probe finds no tag and is answered without data. The
       fill is written afterwards, and the unit holds a modified line that the directory records as not held.
     - the probe waits for the tag write of the fill
   * - l2_ack_before_writeback
     - a probe acknowledge may leave before the writeback of its line
     - Line 1 is dirty, and a miss on line 0 takes its way, so entry 0 holds the writeback of line 1. The other cache
       reads line 1 and the L2 probes the unit. The acknowledge without data leaves first, the L2 records the unit as
       not holding line 1, and then it receives a writeback from a non-owner. Had it granted the other cache, that
       cache would hold stale data.
     - the acknowledge follows the writeback on ``l2_req``
   * - l2_read_before_writeback
     - a read may leave while the other entry holds an unsent writeback
     - Line 1 is dirty, and a miss on line 0 evicts it into entry 0. A second miss, on line 1, takes entry 1, and its
       read leaves before the writeback of entry 0. The L2 fills line 1 from its stale copy and then receives a
       writeback from a non-owner.
     - no read while an entry holds an unsent writeback
   * - l2_no_probe_buffer
     - a probe needs a free fill and evict entry (three lines, three ways)
     - The unit holds line 1 shared, and the other cache reads line 1 for modified. The unit misses on line 0
       (entry 0) and stores to line 1, a miss for modified (entry 1). The L2 probes the unit for line 1 and sends the
       fill of line 0 behind the probe. The probe at the head of the response channel waits for a free entry, and
       both entries wait for fills behind it (S4). The line is shared, not dirty.
     - a probe buffer that answers every probe
   * - pipe_no_merge_stop
     - merge without the stop at an entry between that owns the byte (S1)
     - Store 1 (lane 0) and store 3 (lane 1) execute, and store 3 takes lane 0 from store 1. Store 0 (lane 0)
       executes last and writes lane 0 into store 3 as well. The drains run in order, and the drain of store 3 writes
       the byte of store 0 over that of store 1.
     - merge stops at the next owner
   * - pipe_lost_wakeup
     - a load with status 2 waits only for drains after its result
     - Loads 2 and 4 find store 1 overlapping them in part and replay. Store 1 drains while they are in M2 and M3, so
       its drain pulse comes before their results and no store is left to drain. Both loads wait for ever.
     - a wake-up is not lost between the drain and the result
   * - pipe_no_urgent
     - no urgent drain for a store with a replayed load on it (S3)
     - Store 0 commits, and loads 2 and 4 replay with status 2 on it. Loads of other instructions then hold half 0
       in every cycle, and store 0 never gets the half. The bounded-drain check fires after three cycles.
     - urgent drain
   * - pipe_no_handshake
     - ``cmt_ready`` stays high through the classification (S2)
     - A probe arrives for line 0 while stores 0 and 1 execute. The core commits store 0 in the cycle in which the
       line is classified, so the store is flagged for reissue and committed at once.
     - ``cmt_ready`` handshake
   * - pipe_evict_no_lq
     - an eviction does not check the load queue (S5)
     - Load 2 executes and reads line 0. A fill of an unrelated line evicts line 0, and the other agent writes it.
       Load 2 is not flagged and commits with the value from before the eviction.
     - an eviction flags loads as a probe does
   * - pipe_early_classify
     - classification two cycles after the tag clear instead of three
     - A store reads the tag in the cycle of the clear, so it still hits, and reaches M2 in the cycle of the
       classification. It is not flagged, commits once ``cmt_ready`` rises, and stays in the queue after the probe
       has taken its line.
     - classify in the third cycle after the clear

Decisions
~~~~~~~~~

The models needed these decisions, which the architecture plan left open. Each is now a rule of the design or a bound
of the models.

- A probe that meets a fill of its line is answered at once without data when the fill has not arrived, and waits
  for the tag write when it has.
- A probe that meets a writeback of its line is answered only after the writeback has left.
- No entry sends a read while either entry holds an unsent writeback.
- The probe buffer answers every probe, not only probes to dirty lines.
- A line has at most one entry, and a second miss to it joins that entry.
- The L2 sinks every request at once and serializes requests to one line. Clean lines are dropped without a message,
  and the L2 may grant modified on a read for shared.
- A line is surrendered in a fixed sequence of cycles, one surrender at a time, and the classification uses the
  queues as they are at the start of its cycle.
- A wake-up pulse that falls between the drain or fill and the result is not lost (see below).
- A drained store queue entry is not matched by a new search.
- A half goes first to an urgent drain, then to a fill write, then to the pipes, then to an ordinary drain.
- An eviction whose line gained committed stores before the classification waits for them, as a probe does.

The RTL keeps every rule above, but three of them in a form that the models do not contain:

- Wake-ups. The pipeline model checks a core that retries a load at once when a matching pulse came while the load
  was in flight. The unit instead gives each drain and fill done pulse strictly after every result that named it
  (interface specification, section Results), so the core needs no such retry. The delayed pulses are not modelled.
- Surrender order. The model clears the tags first, flags two cycles later, raises ``cmt_ready`` and then waits for
  the committed stores, whose drains write the data macros through the entry's way without writing the tag. The RTL
  waits for the committed stores first, then invalidates the tags and flags two cycles later, as given under Victim
  rule and surrender. Both hold commits through the classification and flag every operation that read the old tag,
  but the RTL order itself has not been model checked.
- Blocked fill. In the model a fill whose set has committed stores in every way makes all of them urgent. The RTL
  makes only those of one way urgent, for 15 cycles, and then chooses again.

Gaps
~~~~

- The pipeline runs with a probe or an eviction check deadlock only as a state whose every move is a self-loop, not
  with the liveness property, because rumur's liveness pass made them run past five minutes. A livelock there would
  not be found.
- The status 1 half of the wake-up rule was not shown to fail on its own. It rests on the same timing as the status 2
  case.
- S6 (scan enable) is not a protocol rule and is not modelled.
- The forward-progress rule for the oldest operation is not modelled. The liveness runs hold no more lines than
  ways, so younger fills cannot keep evicting a line there.

References
----------

- "Loongson's 3A5000: China's Best Shot?", Chips and Cheese (read in its Chinese translation), sections Load/Store
  Unit, Address Translation and L1D Cache: speculative loads ahead of stores with unknown addresses, 8-byte granular
  store-to-load checks, two-cycle misaligned loads, and a 4-way virtually indexed, physically tagged L1D sized to the
  page.
- "Loongson's 15th anniversary: Hu Weiwu on the development of Loongson 3" (in Chinese), the part on the GS464E core:
  the move from one to two memory access units and to 64-byte cache lines.
