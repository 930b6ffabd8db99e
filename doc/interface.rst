Saltmarsh-LSU interface
=======================

The block ``lsu`` is the load-store unit of one application core. The issue queue offers up to two memory
operations a cycle on the west edge and gets one result per operation back five cycles later for an aligned load
hit. The core's retire logic commits and flushes on the same edge and refills the micro-TLB. The L2 is reached
through two 256-bit valid/ready channels on the east edge, and an APB slave on the south edge holds cache
maintenance, error status and memory BIST. This note gives what is seen at these ports, fully enough for the
testbench to check the block against it.

Conventions
-----------

- Per-pipe signals are packed into one vector with pipe 0 in the low bits. Pipe p of ``iss_base`` is
  ``iss_base[48*p+47:48*p]``, and so on for every per-pipe field.
- Cycle N is the ``clk`` cycle in which a transfer is offered and accepted. The transfer takes place at the rising
  edge that ends cycle N. An output "in cycle X" is stable during cycle X and is sampled at the edge that ends it.
- Virtual addresses are 48 bits and physical addresses 40 bits, with 4 KB pages. A line is 64 bytes and a doubleword
  8 bytes. The half of an access is VA[3] (0 even, 1 odd).
- Load queue ids are 5 bits (phase, index[3:0]). Store queue ids are 6 bits (phase, index[4:0]) with an index below
  ``SQ_DEPTH`` (20 in this design). The core allocates ids in program order, circularly, and flips the phase bit at each
  wrap. After reset, and after every ``rst_n`` pulse, the core starts both LQ and SQ ids at 0. It allocates no SQ id
  whose index still holds a queued store, because the age rule below orders ids only within one lap.
- Id a is older than id b when their phases are equal and index(a) < index(b), or when their phases differ and index(a)
  >= index(b). "At or younger" includes equality. An id with the same index in the other phase is therefore older, by a
  full lap. Because the halves drain separately, the oldest queued store can still hold the index that the next store id
  names, and it is then older than an operation that carries that id.
- A load carries its own LQ id and, in ``iss_sq_id``, the SQ id that the next store will get. Every store with an id
  older than that is older than the load. A store carries its own SQ id and, in ``iss_lq_id``, the LQ id that the next
  load will get. Every load at or younger than that is younger than the store.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 64

   * - port
     - edge
     - period
     - use
   * - ``clk``
     - west
     - 1.111 ns
     - issue, result, commit and micro-TLB ports, the pipes, queues and macros
   * - ``clk_l2``
     - east
     - 2.222 ns
     - L2 channel ports and the fill, evict and probe buffers. Each rising edge coincides with a rising edge of
       ``clk``, and the two clocks are timed as synchronous.
   * - ``pclk``
     - south
     - 10 ns
     - APB ports, asynchronous to ``clk``
   * - ``test_clk``
     - south
     - 2.5 ns
     - scan shift and capture only (``test_mode`` 1)
   * - ``rst_n``
     - west
     - async
     - active low, resets the ``clk`` and ``clk_l2`` domains
   * - ``presetn``
     - south
     - async
     - active low, resets the APB registers and the APB side of the crossings

Both resets are asserted asynchronously and released through a synchronizer in each domain. The release reaches the
``clk`` domain two ``clk`` edges after ``rst_n`` rises and the ``clk_l2`` domain two ``clk_l2`` edges after it. Every
ready output is gated with its domain's synchronized reset, so it falls in the cycle in which the reset is asserted
and no transfer is taken in that cycle or while the reset lasts. This holds from power-up, before the first edge of
the domain's clock, and ``pready`` and ``pslverr`` are gated in the same way by the ``pclk`` reset. What each reset
does to work in flight is given under `Resets`_.

Issue port
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``iss_valid``
     - in
     - 2
     - an operation is offered on pipe p
   * - ``iss_ready``
     - out
     - 1
     - both pipes accept. Pipe p transfers when ``iss_valid[p]`` and ``iss_ready`` are 1 at a rising ``clk`` edge.
   * - ``iss_store``
     - in
     - 2
     - 1 store, 0 load
   * - ``iss_size``
     - in
     - 4
     - 2 bits a pipe: 0 byte, 1 half, 2 word, 3 doubleword
   * - ``iss_signed``
     - in
     - 2
     - load result is sign-extended from its size (ignored for stores and doublewords)
   * - ``iss_base``
     - in
     - 96
     - 48-bit base register value a pipe
   * - ``iss_offset``
     - in
     - 24
     - 12-bit signed offset a pipe. VA = base + sign-extended offset, modulo 2^48.
   * - ``iss_lq_id``
     - in
     - 10
     - load: its own LQ id. Store: the LQ id of the next load.
   * - ``iss_sq_id``
     - in
     - 12
     - store: its own SQ id. Load: the SQ id of the next store.
   * - ``iss_data``
     - in
     - 128
     - store data, 64 bits a pipe, with the operand in the low bytes (bits [8*bytes-1:0])

``iss_ready`` is registered. Each pipe has a two-entry skid, and an operation offered while ``iss_ready`` is 1 is always
taken. ``iss_ready`` stays 1 while each pipe holds at most one operation waiting behind A, so a pipe that waits a cycle
in A can fall one operation behind the other without stopping issue. It is 0 in every cycle in which a pipe holds two
waiting operations. It is also low during reset, during the tag reset walk that follows every reset and every BIST run,
while BIST or cache maintenance runs, and for single cycles in which a two-pass load takes its second pass.

Either pipe can hold the older operation of a pair, and the unit takes their order from the ids. The core may offer
two loads, a load and a store, or two stores in one cycle. It issues a store only into an SQ index that is free
(never used, freed by a flush, or named by ``res_drain_sq_index``). An SQ index named by a drain pulse in cycle X may
be issued again from cycle X+1.

The core holds at most ``SQ_DEPTH`` - 1 stores (from issue until drain or flush) and 15 loads (from issue until commit
or flush) at a time, so at least one entry of each queue is always free.

Loads need no alignment. A load that crosses a doubleword or a line takes two passes through its pipe and returns one
result. A store must not cross a doubleword (it gets status 5), but needs no other alignment.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``res_valid``
     - out
     - 2
     - result of the operation issued on pipe p
   * - ``res_store``
     - out
     - 2
     - echo of ``iss_store``
   * - ``res_lq_id``
     - out
     - 10
     - echo of ``iss_lq_id``
   * - ``res_sq_id``
     - out
     - 12
     - echo of ``iss_sq_id``
   * - ``res_status``
     - out
     - 6
     - 3 bits a pipe, see the status table
   * - ``res_fill_id``
     - out
     - 2
     - 1 bit a pipe: the fill entry to wait for, with status 1
   * - ``res_data``
     - out
     - 128
     - load data extended to 64 bits, with status 0, and no meaning for a load with another status. Zero for every
       store result.
   * - ``res_fill_done``
     - out
     - 1
     - pulse: a fill entry has written its line into the cache
   * - ``res_fill_done_id``
     - out
     - 1
     - which entry
   * - ``res_drain_valid``
     - out
     - 2
     - pulse a half: a committed store has been written into the cache
   * - ``res_drain_sq_index``
     - out
     - 10
     - 5 bits a half: the SQ index that drained and is free again
   * - ``res_violation``
     - out
     - 1
     - level: at least one load is flagged and must be flushed and issued again
   * - ``res_violation_lq_id``
     - out
     - 5
     - the oldest flagged load
   * - ``res_reissue``
     - out
     - 1
     - level: at least one uncommitted store is flagged and must be flushed and issued again
   * - ``res_reissue_sq_id``
     - out
     - 6
     - the oldest flagged store

Every result output leaves a register. While ``res_valid[p]`` is 0 the other fields of pipe p have no meaning, and they
can carry the echo of a killed operation. Each operation that is not killed by a flush gets exactly one result, on the
pipe it was issued on. An aligned load that hits the cache, or is fully forwarded, and does not wait in A has its result
in cycle N+5. A wait in A adds its cycles, and a two-pass load takes at least one more cycle. The pipes never stall
after A, so the result comes exactly three cycles after the operation's M1 cycle and two after its M2 cycle. The rules
below that name M1 and M2 can be checked at the ports through this relation.

.. list-table:: Result status
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - name
     - meaning and what the core does
   * - 0
     - done
     - load: ``res_data`` holds the value. Store: it is in the store queue, executed, and waits for commit.
   * - 1
     - replay miss
     - the line is missing, or a store found it shared or chosen as a victim. A read has been started, or the
       operation joined the fill already outstanding for the line. Issue again after ``res_fill_done`` for
       ``res_fill_id``, which comes after this result.
   * - 2
     - replay overlap
     - load only: an older executed store overlaps part of the load's bytes. Issue again after any
       ``res_drain_valid``, at least one of which comes after this result. The blocking store drains with priority.
   * - 3
     - replay TLB miss
     - no micro-TLB entry matches the page. Refill it on ``tlb_*`` and issue again.
   * - 4
     - replay fill buffer full
     - a miss found both fill entries busy, or found one busy while a younger miss may not take the other (see
       the forward-progress rule under `Requests that meet on one address or resource`_). Issue again after any
       ``res_fill_done``, at least one of which comes after this result.
   * - 5
     - misaligned store
     - the store crosses a doubleword. It did not enter the queue. The core splits it.
   * - 6
     - page fault
     - the micro-TLB entry lacks read permission (load) or write permission (store)

When more than one status applies, the first of 5, 3, 6, 2 decides. A load that is fully forwarded is done even when
its line misses. Otherwise a miss gives 1 or 4. A store with a status other than 0 does not enter the queue. A two-pass
load reports the first status other than 0 of its two passes, and the fill id of the pass whose status it reports.

Wake-ups. ``res_drain_valid`` for a store and ``res_fill_done`` for an entry come strictly after every result that named
them (status 2 on that store, status 1 with that entry), so a core that waits for a pulse after the result never misses
it. The drain of a store is reported one cycle after it is written into the cache, or up to four cycles after it while a
load that may replay on that store is in flight (a load to its doubleword in M1, or a status 2 result in M2 or M3).
The drain reports of one half come in the order of its drains, delayed ones included.
``res_fill_done`` pulses three cycles after the entry is released, which happens once its line is written and the
writeback acknowledge, if any, has arrived. Only one entry is released per ``clk_l2`` edge, so two pulses are never
merged. A two-pass load returns one result after its second pass, so no store drains while the first pass of such a load
is in M1 or M2, and no entry is released while it is in M2. The same holds after the first pass while it waits for the
second with status 2 (for drains) or status 1 or 4 (for releases). ``res_fill_done`` is also given for entries started
by killed operations and for maintenance writebacks.

Loads are returned in the low bytes of ``res_data``, zero-extended or sign-extended to 64 bits. Bytes are
little-endian, so a load of size s at VA returns the bytes VA to VA+s-1 with VA in bits [7:0].

Commit and flush
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``cmt_valid``
     - in
     - 2
     - retire slot s (slot 0 older)
   * - ``cmt_ready``
     - out
     - 1
     - commits are taken only in a cycle in which it is 1
   * - ``cmt_store``
     - in
     - 2
     - 1 retire the store ``cmt_sq_id``, 0 retire the load ``cmt_lq_id``
   * - ``cmt_lq_id``
     - in
     - 10
     - 5 bits a slot
   * - ``cmt_sq_id``
     - in
     - 12
     - 6 bits a slot
   * - ``cmt_flush``
     - in
     - 1
     - flush, taken in every cycle in which it is 1, whatever ``cmt_ready`` shows
   * - ``cmt_flush_lq_id``
     - in
     - 5
     - every load at or younger than this is killed
   * - ``cmt_flush_sq_id``
     - in
     - 6
     - every uncommitted store at or younger than this is killed

The core commits in program order, and only operations whose result was done (status 0). A committed load frees its
LQ entry. A committed store stays in the queue until it drains. The core must not commit a load at or younger than
``res_violation_lq_id`` while ``res_violation`` is 1, nor a store at or younger than ``res_reissue_sq_id`` while
``res_reissue`` is 1. It flushes from the named operation instead.

``cmt_ready`` is registered. It is low during reset and while a probe or an eviction classifies the stores and loads
of a line. In that case it falls, stays low for at least two cycles, and rises one cycle after the resulting
``res_violation`` and ``res_reissue`` flags are first shown, so the core sees every flag before it can commit again.

A flush taken in cycle F kills the matching operations issued in cycle F or earlier, in every pipe stage, the skid
entries and both queues, and clears their flags. Killed operations give no result from cycle F+2 on. A result in
cycle F+1 can still belong to a killed operation and the core drops it. In the same way ``res_violation`` and
``res_reissue`` can still name a killed operation in cycles F+1 and F+2 and name only live operations from F+3, so
the core ignores such a flag in those two cycles. The killed LQ and SQ entries are free from cycle F+1. An operation
killed while it is in A still uses its A cycle. A flush cancels nothing on the L2 channels. A fill started by a killed
operation completes and pulses ``res_fill_done`` as usual.

Micro-TLB refill
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - meaning
   * - ``tlb_valid``
     - in
     - 1
     - a refill or invalidate is offered
   * - ``tlb_ready``
     - out
     - 1
     - registered, low during reset and BIST, otherwise 1
   * - ``tlb_invalidate``
     - in
     - 1
     - 1 invalidate every entry, 0 refill one entry
   * - ``tlb_vpn``
     - in
     - 36
     - VA[47:12]
   * - ``tlb_ppn``
     - in
     - 28
     - PA[39:12]
   * - ``tlb_read_ok``
     - in
     - 1
     - loads are permitted
   * - ``tlb_write_ok``
     - in
     - 1
     - stores are permitted

The micro-TLB has 16 entries and is empty after reset. A refill replaces an entry with the same VPN if one exists,
and otherwise the next entry in round-robin order. A refill that replaces the entry with the same VPN does not move
the round-robin pointer. An operation looks it up in its last A cycle. Every operation in A waits in the cycle after a
refill or invalidate is taken, so a change taken in cycle M is seen by every lookup from cycle M+2 on and by none in M
or earlier. It therefore applies in full to operations issued from cycle M on, and
each refill or invalidate can add one cycle to the latency of the operations in A at the time.

Store queue, drain and ordering
-------------------------------

An executed store (status 0) holds the whole merged doubleword of its address, its own byte mask, its physical
address and its way. The unit keeps program order for every byte as seen by loads and by the cache:

- A load takes the bytes of the youngest older executed store that covers all its bytes. The value is the merged
  doubleword of that store, so older stores to other bytes of the doubleword are included.
- If an older executed store that overlaps the load only in part is younger than every older store that covers it in
  full, the load replays with status 2.
- Older stores that overlap no byte of the load are ignored, and the load reads the cache.
- Older stores that have not executed are not seen. The load reads the cache or an older executed store, and the
  ordering check below flags it when the older store executes.
- When a store executes, its bytes are written into every younger executed store to the same doubleword that does
  not own them, unless a store between the two owns them. A store therefore reads the old doubleword from the
  youngest older executed store to that doubleword, or from the cache.

Committed stores drain to the cache, each half separately and in program order within a half. A drain writes the whole
merged doubleword and sets the line's dirty bit. A committed store can be granted its half from the second cycle after
its commit, and each half can drain one store every cycle. Stores to one doubleword drain in program order. Stores to
different halves may reach the cache in either order, which no other agent can see, because a probe waits until the
committed stores of its line have drained. ``res_drain_valid[h]`` in cycle X means that the store named by
``res_drain_sq_index`` for half h was written into the cache before cycle X. Loads issued in cycle X or later read it
from the cache, and loads still in flight that found the store in the queue keep forwarding from it until its index is
issued again.

When a store executes in its M2 cycle, every younger load to the same doubleword with an overlapping byte that
completed with status 0 in its own M2 in an earlier cycle and is not committed is flagged. Loads in the pipes behind
the store forward from it instead. ``res_violation`` shows the oldest flagged load no later than the cycle of the
store's result. A flagged load stays flagged until it is flushed. The same flag is raised for a load whose line is
probed away or evicted, as described below.

The first doubleword of a two-pass load is checked on PA[20:3] only, in one of four entries that is held from the M2
cycle of the load's first pass until its commit. An entry that is not flagged is freed early when the load returns a
status other than 0 from its second pass. Such a load is also flagged by a store that matches it in those bits with an
overlapping byte, or by the surrender of a line that matches it in PA[20:6]. A two-pass load that finds all four
entries held is flagged on ``res_violation`` at once. Flags that come only from the alias or from the full entries are
not needed for correct values, but they are safe and cost a flush.

The queue drains committed stores with priority, ahead of the pipes in the same half, when two or fewer entries are
free, when a probe or an eviction waits for the committed stores of its line, when a load replayed with status 2 on
the entry, or when a fill waits for the entry to leave its way. Otherwise a half drains only in cycles in which no
pipe operation and no line transfer uses it.

Requests that meet on one address or resource
---------------------------------------------

A pair is the two operations in A in the same cycle, usually the two issued together. A narrow store (smaller than a
whole aligned doubleword) takes its half in A to read the old doubleword. A whole aligned doubleword store takes no
half. Loads take their half.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two loads, one doubleword
     - proceed together, no wait
   * - two operations in different halves, or a whole doubleword store with any operation to another doubleword
     - proceed together, no wait
   * - two operations in one half and different doublewords (neither a whole doubleword store)
     - the younger waits one cycle in A
   * - a pair to one doubleword that includes a store
     - the younger waits one cycle in A. An older store is then found by the younger load in M1 (forward or
       replay). An older load is not flagged by the younger store.
   * - two stores to one doubleword, in any issue order
     - both merge by the rule above. The cache receives the bytes of the younger store over those of the older.
   * - load and older executed store to one doubleword, full cover
     - forwarded, status 0, from the youngest older covering store
   * - load and older executed store to one doubleword, partial cover
     - status 2 when the partial store is younger than every full cover, else forwarded from the full cover
   * - load and older store not yet executed, one doubleword, overlapping bytes
     - the load reads the cache or an older executed store. When the older store executes the load is flagged on
       ``res_violation`` if it has completed with status 0 in M2 and is not committed.
   * - load and a younger store, one doubleword
     - the load never sees the younger store
   * - a drain and a pipe operation on one half
     - the pipe goes first, except for a priority drain, which goes first and makes the pipe operation wait one cycle
       in A
   * - a fill, eviction read or probe read and a pipe operation
     - a line transfer owns both halves of every data macro for four cycles once it starts. Pipe operations that
       need a half wait in A. Whole doubleword stores do not wait.
   * - a tag write (fill, probe, eviction, maintenance, first drain to a clean line) and a pipe operation of the
       same set
     - the pipe operation waits in A, so no operation reads a tag row in the cycle it is written
   * - operations to a line whose fill is outstanding
     - status 1 with that fill entry, no second read. After ``res_fill_done`` the line hits.
   * - a store to a line held shared
     - status 1 and a read for modified into the way that holds the line. The line stays shared for loads until the
       fill is written into that way. Other stores to it join the fill.
   * - a miss whose set has every way holding committed stores
     - the fill waits until one way has no committed store. The committed stores of one way drain with priority.
   * - a miss whose victim way holds uncommitted stores or executed loads
     - the line is evicted, its uncommitted stores are flagged on ``res_reissue`` and its executed uncommitted loads
       on ``res_violation``
   * - more lines of one set in use than ways (forward progress)
     - the oldest uncommitted operation is the one whose LQ and SQ ids follow the last committed load and store (both
       0 before the first commit after reset). A line it has accessed is not chosen as a victim until the next
       commit. Once it has got status 4, a younger miss takes a fill entry only if the other entry stays free, until
       the oldest operation takes an entry or commits. If it is issued again only after its wake-ups, it gets at
       most four results with status 1 or 4 from issues taken after the cycle of the last older commit, unless a
       probe removes its line or an eviction whose victim was chosen before its access flags it.
   * - commit of a store and a flag for the same store
     - cannot meet. ``cmt_ready`` is low from before the classification until one cycle after the flags show.
   * - a flush and a result of a killed operation
     - the result can appear in cycle F+1 only
   * - a refill of the micro-TLB and a lookup
     - see `Micro-TLB refill`_

Line-crossing and doubleword-crossing loads take the pair rules for each pass. The pass to the lower address goes
first.

Which valid way a fill replaces is not specified at the ports, because the pseudo-LRU bits are not reset.

L2 channels
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - a request beat is offered. Low during reset.
   * - ``l2_req_ready``
     - in
     - 1
     - the L2 takes the beat
   * - ``l2_req_type``
     - out
     - 3
     - see the message table
   * - ``l2_req_id``
     - out
     - 2
     - 0 and 1 fill and evict entries, 2 probe buffer
   * - ``l2_req_addr``
     - out
     - 34
     - PA[39:6]
   * - ``l2_req_last``
     - out
     - 1
     - 1 on the second beat of a data message and on every one-beat message
   * - ``l2_req_data``
     - out
     - 256
     - beat 0 holds bytes 0 to 31 of the line, beat 1 bytes 32 to 63
   * - ``l2_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``l2_rsp_ready``
     - out
     - 1
     - registered. Low during reset, during the tag reset walk and BIST, and while a probe is held.
   * - ``l2_rsp_type``
     - in
     - 2
     - see the message table
   * - ``l2_rsp_id``
     - in
     - 2
     - fill entry of a fill or writeback acknowledge
   * - ``l2_rsp_addr``
     - in
     - 34
     - PA[39:6] of a probe
   * - ``l2_rsp_last``
     - in
     - 1
     - as ``l2_req_last``
   * - ``l2_rsp_data``
     - in
     - 256
     - as ``l2_req_data``

Every port is timed on ``clk_l2``. A beat transfers when valid and ready are 1 at a rising ``clk_l2`` edge.
``l2_req_valid`` and the request fields stay stable until the beat is taken.

.. list-table:: Messages
   :header-rows: 1
   :widths: 10 10 30 8 42

   * - channel
     - type
     - message
     - beats
     - id
   * - req
     - 0
     - read for shared
     - 1
     - fill entry
   * - req
     - 1
     - read for modified
     - 1
     - fill entry
   * - req
     - 2
     - writeback of a dirty line
     - 2
     - fill entry
   * - req
     - 3
     - probe acknowledge without data
     - 1
     - 2
   * - req
     - 4
     - probe acknowledge with data
     - 2
     - 2
   * - rsp
     - 0
     - fill, shared
     - 2
     - fill entry
   * - rsp
     - 1
     - fill, modified
     - 2
     - fill entry
   * - rsp
     - 2
     - writeback acknowledge
     - 1
     - fill entry
   * - rsp
     - 3
     - invalidating probe
     - 1
     - ignored

A fill entry handles one miss. When the victim way holds a dirty line, the entry first reads the line out of the
cache, sends its writeback and then its read, and frees when the fill has been written into the cache and the
writeback acknowledge has arrived. A read for shared comes from a load, and a read for modified from a store. A load
starts its read on the tag miss alone, so a load that is forwarded, replays with status 2 or is killed can start a
read that no operation waits for, and each pass of a two-pass load can start its own. The probe buffer answers every
probe and is emptied by sending its acknowledge on ``l2_req`` alone, so a probe never waits for a fill entry.

The L2 keeps these rules, and the testbench checks that the unit keeps its own side of them:

- The two beats of a data message are consecutive on their channel, beat 0 first. The unit sends no other message
  between the beats of its own, and the L2 sends none between the beats of a fill.
- The L2 answers a read for modified with a fill modified. It may answer a read for shared with either fill type.
- A fill and a writeback acknowledge carry the id of the entry whose request they answer. The L2 answers each read
  with exactly one fill and each writeback with exactly one acknowledge, in any order between entries.
- The L2 takes request beats without waiting for the unit to take a response beat, and whether or not the line of
  the request is busy, because a probe acknowledge can wait behind a read of the same line. The unit can always take
  a fill beat for an outstanding entry, and holds ``l2_rsp_ready`` low only in reset, in the walk, in BIST and while
  its probe buffer is busy, from the ``clk_l2`` cycle after a probe is taken through the ``clk_l2`` cycle after the
  last beat of its acknowledge is taken. In that time no response of any type is taken, fills included.
- The acknowledge of a probe never waits for a response beat. Once the probe is taken, it waits only for the line
  operation already in progress (a fill being written, or an eviction or maintenance step, which can first wait for
  the committed stores of its line to drain), fills whose beats have arrived, the committed stores of the line, the
  tag write of a drain, the hand-off of a writeback of the line (at most two ``clk_l2`` cycles), the writebacks
  handed before it and ``l2_req_ready``. Drains and ``l2_req_ready`` set this time, so no cycle figure is given.
- Probes invalidate. The unit answers every probe once, with data when its copy is dirty, without data otherwise.
- The unit sends no read while any writeback is owed, including one whose line is still being read out of the cache, so
  a writeback goes ahead of every read that follows it, its own entry's included. The acknowledge of a probe to a line
  under writeback follows the writeback's last beat. The order of all other messages of different entries and the probe
  buffer is free.
- The L2 treats a writeback as the latest data of the line, including a writeback that arrives after the L2 has sent a
  probe for the line. The L2 does not depend on the unit reporting the eviction of a clean line, which it never does.

Coherence outcomes at the ports:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - probe to a line not held and not in any entry
     - acknowledge without data
   * - probe to a clean line (shared, or modified without the dirty bit)
     - line invalidated, acknowledge without data
   * - probe to a dirty line
     - committed stores of the line drain first with priority, then the line is invalidated and read into the probe
       buffer, and the acknowledge carries it
   * - probe and uncommitted executed stores of the line
     - the stores are flagged on ``res_reissue``. They never drain and are removed by the flush that follows.
   * - probe and executed, uncommitted loads of the line
     - the loads are flagged on ``res_violation``
   * - probe against a fill of the same line whose read was sent but whose first beat has not arrived
     - acknowledge without data, without waiting for the fill, when the line is not in the cache. The fill that
       follows is written and valid. When the line is held shared (a read for modified is outstanding), the probe
       invalidates it as a held line and the fill still writes the way.
   * - probe against a fill of the same line whose beats have arrived
     - the probe waits until the fill is written, then is answered as a probe to a held line
   * - probe against a writeback of the same line (victim read started, acknowledge not yet arrived)
     - the acknowledge without data follows the writeback's last beat. The writeback carries the data.
   * - operations to the probed line while the probe is processed
     - pipe operations are not held. Operations that read the tags after the invalidation miss. Operations that read
       the old tag and are not committed are flagged on ``res_reissue`` or ``res_violation``.

A probe is processed in this order. ``cmt_ready`` falls and the unit waits one cycle for commits taken earlier.
Committed stores of the line drain with priority. Both tag copies are invalidated, and two cycles later the
uncommitted stores and the executed, uncommitted loads of the line are flagged. ``cmt_ready`` rises one cycle after
the flags are shown, and then a dirty line is read into the probe buffer and sent with the acknowledge. The eviction
of a victim line follows the same order, with its writeback in place of the acknowledge.

APB
---

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - port
     - dir
     - width
     - meaning
   * - ``psel``
     - in
     - 1
     - standard APB3
   * - ``penable``
     - in
     - 1
     -
   * - ``pwrite``
     - in
     - 1
     -
   * - ``paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     -
   * - ``prdata``
     - out
     - 32
     - valid with ``pready`` in a read
   * - ``pready``
     - out
     - 1
     - ends the access phase. Low while the ``pclk`` domain is in reset.
   * - ``pslverr``
     - out
     - 1
     - valid with ``pready``

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 14 10 8 60

   * - offset
     - name
     - access
     - domain
     - fields
   * - 0x00
     - ID
     - RO
     - pclk
     - 0x4C53_0001
   * - 0x04
     - MAINT
     - WO, reads 0
     - clk
     - write [1:0]: 1 invalidate all, 2 clean and invalidate all, others ignored. Ignored while maintenance or BIST
       runs.
   * - 0x08
     - STATUS
     - RO
     - clk
     - [0] maintenance busy, [1] tag reset walk done, [2] BIST running, [3] BIST done (as BIST_STATUS[16])
   * - 0x0C
     - ERR_STATUS
     - RW1C
     - clk
     - [0] tag parity error seen, [15:8] error count (saturates at 255). Writing 1 to bit 0 clears bit 0, the
       count, ERR_ADDR and ERR_ADDR_HI. An error in the cycle of the clear counts as the first one after it.
   * - 0x10
     - ERR_ADDR
     - RO
     - clk
     - [31:0] PA[37:6] of the first line with a parity error since the last clear
   * - 0x14
     - BIST_CTRL
     - WO, reads 0
     - clk
     - write [0] = 1 starts BIST. Ignored while BIST or maintenance runs.
   * - 0x18
     - BIST_STATUS
     - RO
     - clk
     - [11:0] fail a macro, [16] done, [17] running. The done and fail bits hold until the next BIST run starts or
       ``rst_n`` is asserted.
   * - 0x1C
     - ERR_ADDR_HI
     - RO
     - clk
     - [1:0] PA[39:38] of the line in ERR_ADDR

Fail bits: index 2w+h for data macro ``u_data_w{w}_h{h}`` (0 to 7) and 8+2p+k for tag macro ``u_tag_p{p}_k{k}``
(8 to 11). Writes to read-only registers are ignored without error. Unused bits read 0.

An access to ID, or to any offset from 0x20 up, ends in its first access-phase cycle and takes no crossing. ID ends this
way even while the ``clk`` domain is in reset. The other offsets end with ``pslverr`` and read 0. An access to a
``clk``-domain register raises a request through a two-flop synchronizer, holds address, direction and write data
stable until the acknowledge returns through another, and ends with ``pready`` when it does, about 3 to 5 ``pclk``
cycles after the setup phase (an estimate, which the testbench must not depend on). A read returns the register value
at some cycle within the access.

While the ``clk`` domain is in reset, as seen through its synchronizer into ``pclk``, an access to a ``clk``-domain
register ends in its first access-phase cycle with ``pslverr`` and ``prdata`` 0. If that reset is asserted during a
handshake, the access ends within four ``pclk`` cycles and the handshake returns to idle, because the reset reaches
``pclk`` through a reset synchronizer and then a two-flop synchronizer. The access ends with ``pslverr`` unless the
``clk`` side acknowledged it before the reset took effect there and the acknowledge reaches ``pclk`` first. Such an
access completes with ``pready`` rising no later than the second ``pclk`` edge after ``rst_n`` falls (one edge later
if the fall is within the setup window of the first), and a read returns the register value from before the reset.
A write ended either way may or may not have reached the register, which the reset clears in any case.

Maintenance and BIST
--------------------

Invalidate all writes invalid into every way of every set and drops dirty data. Clean and invalidate all first writes
back every dirty line through the fill entries. Both wait until no committed store is queued and no fill is
outstanding, and hold ``iss_ready`` low until they end. Probes are served between sets. Uncommitted stores and
executed loads found in the cache are flagged as for an eviction, so software issues maintenance with no memory
operation in flight. STATUS[0] is 1 from the write until the command ends.

A BIST start waits until the unit is quiet (no operation in the pipes, both fill entries free, no probe, no committed
store, no maintenance), with ``iss_ready`` low from the write on. BIST then holds ``iss_ready``,
``tlb_ready`` and ``l2_rsp_ready`` low. It runs March C- with two backgrounds on all twelve macros at once, which
takes about 5,200 ``clk`` cycles (an estimate), and sets BIST_STATUS[16] with the fail bits. A tag reset walk follows,
so the cache is empty and every queue entry is lost afterwards. The micro-TLB keeps its entries. Software runs BIST
with the core quiet.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - effect
     - ``rst_n`` alone
     - ``presetn`` alone
   * - pipes, load queue, micro-TLB, fill entries, probe buffer
     - cleared, every operation in flight is lost without a result
     - unaffected
   * - store queue
     - cleared, including committed stores not yet drained
     - unaffected
   * - cache
     - tag walk after release makes every line invalid, dirty data is lost
     - unaffected
   * - ``clk``-domain registers (MAINT to ERR_ADDR_HI)
     - cleared, maintenance and BIST stop
     - unaffected. A command whose request the ``clk`` side had already seen takes effect, one that it had not seen
       does not.
   * - APB access in flight
     - ends with ``pslverr``, or completes if already acknowledged, as above
     - abandoned with the APB bus itself
   * - ``pclk`` registers and handshake
     - unaffected
     - cleared. The crossed command and data are not cleared, and the next request waits for the previous
       acknowledge to fall.
   * - L2 channels
     - ``l2_req_valid`` and ``l2_rsp_ready`` low. Every message in progress is abandoned, and the L2 must drop this
       unit's transactions and treat every line as not held.
     - unaffected

After ``rst_n`` is released:

- ``tlb_ready`` and ``cmt_ready`` are sampled 1 from the fourth ``clk`` edge after ``rst_n`` rises, and a refill
  offered at that edge is taken.
- The tag reset walk writes the 64 sets in 64 cycles once both domains are out of reset. ``iss_ready`` and
  ``l2_rsp_ready`` rise in the cycle after it ends, at most 72 ``clk`` cycles after ``rst_n`` rises. STATUS[1] is
  then 1.
- The first operation taken sees an empty micro-TLB (status 3 unless a refill was taken in its issue cycle or
  earlier), an empty store queue and an empty cache, so a load that passes the micro-TLB returns status 1.
- An APB access to a ``clk``-domain register that begins within four ``pclk`` cycles after ``rst_n`` rises may end
  with ``pslverr`` or complete. Later ones complete.

``presetn`` reaches the ``pclk`` domain two ``pclk`` edges after it rises, and ``pready`` stays low until then. The
APB slave sees no setup phase that is sampled at or before that second edge. Such an access is first seen at the
third ``pclk`` edge after ``presetn`` rises, and ID then ends at the fourth.
An access whose setup phase is sampled after the second edge is answered normally. ID ends in its first
access-phase cycle, and an access to a ``clk``-domain register completes, with extra wait cycles if the acknowledge
of an abandoned request has not yet fallen.

Test pins
---------

.. list-table::
   :header-rows: 1
   :widths: 14 6 8 72

   * - port
     - dir
     - width
     - meaning
   * - ``test_mode``
     - in
     - 1
     - 0 functional. 1 every flop is clocked from the ``test_clk`` phases.
   * - ``scan_en``
     - in
     - 1
     - 1 shift, 0 capture. Retimed inside, so a change applies after one idle shift period.
   * - ``scan_in``
     - in
     - 8
     - chain c input, chains 2g and 2g+1 in stagger group g
   * - ``scan_out``
     - out
     - 8
     - chain c output

In functional mode ``test_mode`` and ``scan_en`` are 0. The scan pins are timed against their own group's clock.
Group g shifts on the phase 2.5 ns times g after group 0, and in capture every group uses the phase of group 0.

``test_clk`` must give at least one rising edge while ``test_mode`` is 0, because the phase counter is held at phase 0
synchronously. E1 is the first rising edge of ``test_clk`` that samples ``test_mode`` at 1. Two idle shift periods
follow, and the first group edges are at E1 + 20 + 2.5g ns in shift, or at E1 + 20 ns for every group in capture. As
generated clocks of ``test_clk`` with E1 as edge 1 (edges counted as in ``create_generated_clock -edges``), the
counter flops are ``{1 5 9}`` and ``{3 7 11}``, group g in shift is ``{2g+1 2g+5 2g+9}``, and every group in
capture is ``{1 5 9}``.

A change of ``scan_en`` is registered at a rising edge of phase 0, called t0 below. Times are in ns after t0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - event
     - shift to capture
     - capture to shift
   * - ``scan_en_group[g]`` changes
     - in the idle period, at t0 + 15, t0 + 17.5, t0 + 12.5 and t0 + 12.5 for groups 0 to 3
     - as for shift to capture
   * - macro enables held off (shift) or released (capture)
     - t0 + 11.25, released
     - t0 + 11.25, held
   * - rising edge of group g at or just after t0
     - the last shift edge, at t0 + 2.5g
     - t0, a capture edge with the enable still 0
   * - idle, no rising edge on any group
     - t0 + 10 to t0 + 20
     - t0 + 10 to t0 + 20
   * - next rising edges
     - capture, every group at t0 + 20 (falling at t0 + 25)
     - shift, group g at t0 + 20 + 2.5g

The shortest capture has ``scan_en`` low at two successive phase-0 samples. If it is low at only one, no capture edge
is given and shift resumes at t0 + 30 + 2.5g. When ``test_mode`` rises with ``scan_en`` already 1, the macro
enables are held from the first shift edge.
