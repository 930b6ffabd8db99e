Saltmarsh-LSU specification
===========================

Design
------

Saltmarsh-LSU (top module ``lsu``) is the load-store unit of one application core of an automotive zonal SoC. Each of
the four cores carries one instance. The unit takes up to two decoded memory operations a cycle from the issue queue,
translates them in a 16-entry micro-TLB, reads a 16 KB 4-way data cache, forwards from a store queue, checks load
ordering in a 16-entry load queue, and exchanges 64-byte lines with an inclusive L2 over two 256-bit channels. It is
one flat hardened block in ASAP7 at 900 MHz, with about 50,000 placed cells and twelve SRAM macros.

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
     - ``SQ_DEPTH`` entries, 16 by default, 12 to 24 legal
   * - load queue, micro-TLB
     - 16 entries each
   * - fill and evict buffer
     - 2 entries, plus one probe buffer
   * - load hit latency
     - 5 cycles from the issue port to the result port
   * - throughput
     - two loads, or one load and one store, a cycle when the pair uses different halves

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

- Signals from ``clk`` to ``clk_l2`` change only at common edges, so each is held for a full ``clk_l2`` cycle and no
  event is missed.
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
- The ``clk`` domain's synchronized reset is synchronized again into ``pclk``, so the APB side can end accesses to
  ``clk``-domain registers with an error while that domain is in reset.
- In ``test_mode`` the synchronizer outputs are bypassed by ``rst_n`` and ``presetn``, so reset is controlled from a
  pin during scan.
- After the ``clk`` and ``clk_l2`` domains leave reset, a walk writes invalid into all 64 rows of the four tag macros,
  because the macros power up with any contents. The issue port and ``l2_rsp_ready`` stay low until it ends. The walk
  runs again after every BIST run.

What each reset alone does to work in flight is tabled in the interface specification, section Resets. In short,
``rst_n`` alone loses every operation, queued store, fill and cached line, and ``presetn`` alone loses only an APB
access in progress.

Floorplan
---------

The core is a rectangle about 135 um wide and 215 um tall (1.6:1, west and east edges long) at 50% utilization. The
placement follows the data flow from west to east: the core's issue queue and retire logic sit beyond the west edge,
the L2 beyond the east edge, and the APB and test controller to the south.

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

For a die of the core's size, 12 VDD bumps (x 25, 75, 125 and y 25, 75, 125, 175) and 15 VSS bumps (x 0, 50, 100 and y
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
     - issue registers and one skid entry a pipe
   * - A
     - N+1
     - low 12 bits of the address add, cross-pair compare of VA[11:3], half grant and arbitration with drains and line
       transfers, SRAM address and enables to the data and tag macros. The full 48-bit sum is registered for M1.
   * - M1
     - N+2
     - data and tag macro read, micro-TLB lookup, tag compare and way select, store queue compare on VA[11:3]
       (including the stores in M2 of both pipes in the same cycle)
   * - M2
     - N+3
     - store queue compare on PA[39:12], age mask, youngest older store, full cover or partial decision, miss and
       replay decisions, load queue checks, store queue write and merge
   * - M3
     - N+4
     - forwarding mux, byte alignment, sign or zero extension, result registers
   * - out
     - N+5
     - result on ``res_*``

Only A can wait. M1, M2 and M3 never stall, and replays are reported as results, so the issue queue reissues them and
the pipes keep moving. A wait in A is absorbed by the skid entry, and ``iss_ready`` falls one cycle later.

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
     - issue registers and skid entry a pipe, ``iss_ready``
   * - ``lsu_agu``
     - address add, low 12 bits in A for the compare and macro address
   * - ``lsu_bank_arb``
     - cross-pair compare, half grant, and arbitration of the macros between pipes, drains and line transfers
   * - ``lsu_tlb``
     - 16 entries in flops, two combinational lookup ports in M1, round-robin refill
   * - ``lsu_tag_ctrl``
     - tag compare, parity, hit and state, reset walk, maintenance walk, pseudo-LRU and victim choice
   * - ``lsu_stq``
     - store queue with merge, forwarding, drain, victim and surrender queries
   * - ``lsu_ldq``
     - load queue and ordering checks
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

Tag parity. A way entry with bad parity is treated as invalid, so the access misses. The line is recorded in ERR_ADDR
if it is the first since the last clear, and the error count is raised. A dirty line with bad parity is lost, and
the error status is the only report of it.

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
same cycle, whose entries are written at the end of that cycle. In M2 it completes the compare on PA[39:12] and masks by
age. The youngest older entry that overlaps the load decides. If it covers every load byte, M3 forwards its doubleword.
If it covers only part, the load replays with status 2 and marks that entry urgent. Entries that overlap no load byte
are skipped. A drained entry keeps its data and address until its index is written by a new store. A load in M2 in the
same cycle as that write takes the cache data, which already holds the drained store because the drain happened at
least four cycles earlier.

Ordering. A store in M2 sends its doubleword and bytes to the load queue, which flags every younger load that
finished M2 in an earlier cycle and overlaps it in at least one byte. Loads behind the store in the pipes find it by
forwarding. Since a pair never shares a doubleword when a store is in it, the other pipe's M2 load needs no check.

Drain (R4, S3). Each half drains separately, from its oldest committed entry, in a cycle in which no pipe operation
and no line transfer uses that half. A drain writes the merged doubleword, and when the line's dirty bit is clear it
also writes both tag copies with dirty set. The drain takes its half ahead of the pipes when:

- the queue has two or fewer free entries,
- a probe waits for committed stores of its line,
- an entry is urgent, because a load replayed with status 2 on it or a fill waits for it to leave its way.

Without the last case a stream of reissued loads that keep replaying on one committed store can hold its half for ever,
and the store never drains. Stores to different halves can reach the cache out of program order. No other agent can see
this, because a probe waits until the committed stores of its line have drained.

Victim rule and surrender
-------------------------

A fill needs a way of its set. Victim choice compares the set with the store queue and the other fill entry:

- a way reserved by the other fill entry is never chosen,
- a way holding committed stores is never chosen, because its stores must drain into it,
- among the rest an invalid way is taken first, then the pseudo-LRU way with no queued store, then a way with only
  uncommitted stores,
- if every way holds committed stores, the fill waits and those stores become urgent. Committed stores always drain,
  so the fill goes on.

A store that hits a line already chosen as a victim, or a shared line, is a miss. A store to a shared line starts a
read for modified into the way that holds the line. The line stays shared for loads until the fill is written, and no
eviction takes place, because any remote write to the line has to probe it first.

Surrender is the removal of a line while stores or loads of it may be in flight, for a probe or an eviction. It runs
in this order:

1. Pipe operations to the line's set are held in A, and the unit waits until those already past A have left M2, so
   that every operation that read the old tag is in a queue.
2. ``cmt_ready`` falls. The unit waits one cycle, so that commits taken in the cycle before have landed (S2).
3. The store queue classifies the stores of the line. Uncommitted stores are flagged for reissue. If committed stores
   remain, the unit waits for them to drain with priority.
4. The load queue flags every executed, uncommitted load of the line (S5).
5. A dirty line is read into the probe buffer or the entry's line buffer (four cycles), and both tag copies are
   written invalid.
6. ``res_reissue`` and ``res_violation`` show the oldest flagged store and load, the set is released, and
   ``cmt_ready`` rises one cycle after the flags are shown.

Without step 2 a store commit taken in the same cycle as the classification could commit a store whose line has gone
(S2). Without step 4 for evictions a load that read a line before it was evicted would not see a later remote write
that the L2 no longer probes this unit for, and a younger load of the same address could return the newer value
ahead of it (S5).

A flagged store never drains and is never counted as committed, and the flush that the core issues removes it. A
flagged load stays flagged until it is flushed.

L2 channels and coherence
-------------------------

The L2 is inclusive and keeps the four cores coherent with invalidating probes. The line states are invalid, shared
and modified, and a dirty bit marks a modified line that has been written. The messages and the rules that the L2 keeps
are in the interface specification, section L2 channels.

Fill and evict entries. Each of the two entries handles one miss from allocation to completion:

1. The miss allocates the entry with the line and read type (shared for a load, modified for a store). A miss to a
   line that an entry already has joins it.
2. Victim choice reserves a way. A dirty victim is read out of the macros into the entry's line buffer in four cycles
   (two doublewords a cycle, one from each half), after the surrender sequence, and both tag copies are written
   invalid.
3. The entry sends the writeback (two beats) and then its read. A clean victim is dropped without a message.
4. Fill beats land in the line buffer. When both are there, the line is written into the reserved way in four cycles,
   doublewords 2k and 2k+1 in cycle k, and both tag copies are written with the granted state in the last cycle.
5. ``res_fill_done`` pulses three cycles after the tag write, which is later than the result of any operation that
   joined the entry. The entry frees when the pulse has been given and the writeback acknowledge, if any, has
   arrived.

Probe buffer (S4). With only two entries, a probe for a dirty line would deadlock if both entries held reads whose
fills wait behind the probe on the response channel. The probe buffer (id 2) is a third line buffer used only for probe
answers and emptied by ``l2_req`` alone. It holds one probe, and ``l2_rsp_ready`` is low from the cycle after a probe is
taken until its acknowledge has been sent. A probe for a line:

- that is not held and not in any entry is answered without data at once,
- that is held is surrendered as above and answered with data when dirty, without data otherwise,
- whose fill beats have arrived waits until the fill is written, then is handled as a held line,
- whose read is sent but whose fill has not started is answered without data when the line is not held. When the
  line is held shared for an upgrade, it is surrendered as a held line and the upgrade's fill still writes the
  reserved way,
- that is under writeback waits until the writeback's last beat has been sent, then is answered without data.

Sequencing between the two clock domains. ``lsu_miss_ctrl`` on ``clk`` and ``lsu_l2_if`` on ``clk_l2`` exchange
requests as levels that change only at common edges, and line data moves through the line buffers, which are written
on ``clk_l2`` and read on ``clk`` (and the reverse) with the entry state saying which side owns them.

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
against their group's clock.

Group clocks. Each group has an ``lsu_clock_mux`` for ``clk`` (``u_clk_mux_g{g}``), one for ``clk_l2``
(``u_clk_l2_mux_g{g}``), and group 3 one for ``pclk`` (``u_pclk_mux``). The mux selects on ``test_mode`` alone. The RTL
clocks every flop from the group 0 mux of its clock, and the flow reconnects each flop and macro clock pin to the mux
of its stagger group by location after placement. The unused muxes carry a keep attribute.

Scan enable retiming (S6). One ``scan_en`` pin cannot switch cleanly between group edges 2.5 ns apart, because the
groups sample it at different times. ``lsu_test_clock`` registers ``scan_en`` on phase 0, then retimes it for group g
on phase g, giving ``scan_en_group[3:0]``. When the registered value changes, in either direction, the counter holds
every group clock for one idle shift period, so each group sees its new enable before its next edge and the change
from staggered phases to the common capture phase has no short pulse. The clock gates' test enables are driven by
``scan_en_group`` of their group (group 0 in the RTL, reconnected by the flow).

Clock gates. ``lsu_clock_gate`` (ICGx1) gates the register banks of the store queue, load queue, micro-TLB, fill
buffer and L2 channel registers.

BIST. ``lsu_bist`` runs March C- with the backgrounds 0x00..0 and 0x55..5 on all twelve macros in parallel at ``clk``
speed. The data macros take 256 words and the tag macros 64 words, and the tag macros wait when done. While BIST owns
the macros, the functional side is ignored, and the issue port, ``tlb_ready`` and ``l2_rsp_ready`` are low. A tag
reset walk follows. March C- makes ten accesses a word, so a run takes about 2 x 10 x 256 = 5,120 cycles plus the walk.

Sizes and margins
-----------------

Core size. The cell area is estimated from the planned cell count and an average ASAP7 cell area of about 0.16 um2
for a netlist of this flop share (estimate).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - count
     - area (um2)
   * - standard cells
     - 50,000
     - 8,000 (estimate)
   * - ``fakeram_256x64``, 16.72 x 42 um
     - 8
     - 5,618
   * - ``fakeregfile_64x64``, 8.36 x 28 um
     - 4
     - 936
   * - total
     -
     - 14,554
   * - core at 50% utilization
     -
     - 29,108
   * - core at 1.6:1
     -
     - 134.9 x 215.8 um

Planned cells by unit (estimates): store queue 12,000 at 16 entries (about 750 an entry, R10), micro-TLB 6,000, the
two pipes 6,000, fill buffer and L2 registers 5,500, load queue 4,000, and about 16,500 for tag control, arbitration,
results, miss control, APB, BIST and test logic. At ``SQ_DEPTH`` 24 the queue grows by about 6,000 cells, the core by
about 1,900 um2, to about 139 um by 222 um. The core is sized again from the first synthesis.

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
     - 12-bit add, VA[11:3] compare of the pair, half grant, macro address and enable, 55 ps derated macro setup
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

M1 is the tightest stage and misses by about 60 ps in RVT alone, so its logic is planned in LVT. With M1 in LVT, M2
has the smallest margin and is the first place we look after synthesis. SLVT is kept for repair, within the
specification's limit of 25% of instances. The macro figures are the typical-only fakeram view derated by 10%
(218 ps clock-to-output to 240 ps, 50 ps setup and hold to 55 ps), so every budget that contains a macro is an
estimate until a slow-corner macro model exists.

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
     - to the first flop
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
The logic power comes from the workload run's activity. Shift mode, with 50% flop toggle, is checked by the project's
own script to the same 2.4%.

Findings of the protocol models
-------------------------------

The Murphi models of the L2 message protocol and of the pipeline's store queue, load queue and replay rules have not
been run at the time of writing, so their results are pending. This section will record what they find, the decisions
their writer had to take and what each model leaves out.

References
----------

- "Loongson's 3A5000: China's Best Shot?", Chips and Cheese (read in its Chinese translation), sections Load/Store
  Unit, Address Translation and L1D Cache: speculative loads ahead of stores with unknown addresses, 8-byte granular
  store-to-load checks, two-cycle misaligned loads, and a 4-way virtually indexed, physically tagged L1D sized to the
  page.
- "Loongson's 15th anniversary: Hu Weiwu on the development of Loongson 3" (in Chinese), the part on the GS464E core:
  the move from one to two memory access units and to 64-byte cache lines.
