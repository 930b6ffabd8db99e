Saltmarsh-LSU design review
===========================

The architecture plan was reviewed before any design work by readers given only the requirements and the plan, each
working concrete cases through it to find faults they could show. Findings R1 to R10 came from that review. A second
review of the design decisions found S1 to S6. M1 to M7 are faults that the Murphi models of the L2 protocol and the
pipeline found or ruled out while the rules were settled. B1 and B2 are faults that bench runs found on the RTL.
Every fix below is part of the specification.

Bench runs are named as in the testbench (workload, bist, resets, probes, misaligned, store_merge, eviction, random,
maintenance, tlb, scan), Murphi runs as in the specification, section Findings of the protocol models, and signoff
checks by their own names. A broken-rule run is a Murphi run with the fix removed, which must fail. "Planned" marks a
check that does not exist yet. The model tests are the pytest cases of the Python reference model, which pass (46 of
46).

Before the RTL changes for B1 and B2, every bench run passed on the working RTL and testbench except two:

- resets: an ID read while the ``clk`` domain is in reset takes one wait state,
- misaligned: a reissued two-pass load gets status 2 in the same cycle as the drain pulse of its blocking store, and
  no drain follows for it to wait on (M5).

The workload run then gave ``dual_load_pct`` 100.0, ``load_store_pct`` 90.3 against a goal of 95, and
``hit_latency_cycles`` 5. With those changes, ``load_store_pct`` is 92.8 at ``SQ_DEPTH`` 16 and 96.8 at 20 (B2). The
Murphi run results are those of the specification, section Findings of the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two byte stores to one doubleword, byte 0 then byte 1, each read the old doubleword from the cache. The macros
       have no write mask, so the later drain writes the old byte 0 back and the first store is lost.
     - high
     - An executing store takes the old doubleword from the youngest older queue entry to that doubleword, else the
       cache, and writes its bytes into younger entries in bytes they do not own.
     - store_merge, random, model tests ``test_r1_*``, Murphi pipe_merge
   * - R2
     - A store records way 2 of set 5, then a miss evicts way 2 or a probe invalidates the line before the drain. The
       drain corrupts another line. Protecting every way with a queued store instead can leave an older load's fill
       with no victim.
     - high
     - Ways with committed stores are never victims and ways with no queued store are preferred. Evicting a way with
       uncommitted stores flags them for reissue. A probe waits for committed stores to drain with priority and flags
       uncommitted stores and executed loads. A store to a victim line misses.
     - eviction, probes, maintenance, random, model tests ``test_fill_waits_for_committed_stores_to_drain`` and
       ``test_probe_*``, Murphi pipe_probe_0, pipe_probe_1, pipe_evict_0, pipe_evict_1 (victim choice reached, shown
       by pipe_victim_reached) and l2_full
   * - R3
     - An 8-byte load at line offset 4 reads only the even half, so bytes 8 to 11 have no source and the forwarding
       and ordering compares miss the odd doubleword.
     - high
     - Every load that crosses a doubleword takes two passes. A store that crosses a doubleword returns status 5.
     - misaligned, tlb (loads across a page), model tests ``test_r3_*``. The Murphi models leave out crossing
       accesses.
   * - R4
     - One load and one whole-doubleword store a cycle with random halves. A single in-order drain wants the load's
       half half of the time and reaches 0.75 pairs a cycle instead of 1.
     - high
     - Each half drains separately from its oldest committed store in its own free cycles. Probes wait for committed
       stores, so the cross-half order cannot be seen.
     - workload (goals ``bench_load_store_pct`` and ``bench_dual_load_pct``), Murphi pipe_halves
   * - R5
     - ``rst_n`` held low during an APB write. The acknowledge never returns and the SoC's APB stalls. ``presetn``
       alone can change the command while the ``clk`` side samples it.
     - high
     - The ``clk`` reset is synchronized into ``pclk``, and accesses during it or caught by it end with ``pslverr``.
       ``presetn`` clears only the APB registers and handshake, and the crossed command stays stable until the
       acknowledge.
     - resets, signoff crossings
   * - R6
     - The tag macros power up as all ones, so every way looks valid and dirty and the first miss writes back garbage.
       Registered ready outputs take one transfer after ``rst_n`` falls and drop it.
     - high
     - A walk writes every tag row invalid after reset, with the issue port and ``l2_rsp_ready`` low until it ends.
       Ready outputs are ANDed with the reset synchronizer output.
     - resets, bist (walk after BIST), signoff gatesim from all ones and random starts, four-state reset simulation
       (planned)
   * - R7
     - ``scan_en`` selected the group clocks, so it was constant in every mode. The inserted enable was never timed,
       and clock gates with the test pin held at 1 passed no edge, leaving three quarters of the flops without shift
       hold repair.
     - high
     - The group clock muxes select on ``test_mode`` alone, shift and capture both run on the test clocks, and
       ``scan_en`` is free and timed as a 4 ns input.
     - signoff slack in shift and capture at both corners, scan (test mode on the RTL, chains not stitched), scan
       shift simulation on the final netlist (planned)
   * - R8
     - The scan pins' 4 ns budget had no clock at the boundary. Against ``test_clk`` it left -1.53 ns, and nothing
       outside knew which ``test_clk`` edge a group followed.
     - medium
     - The phase counter is held at phase 0 while ``test_mode`` is low, and scan pins are timed against their own
       group's clock.
     - signoff sdc and slack in shift, scan shift simulation from ``test_mode`` rising (planned)
   * - R9
     - With VSS bumps at (50 + 50i, 50 + 50j) the 135 x 215 um die had 8 VSS bumps to 12 VDD and a corner 71 um from
       VSS, for an estimated 3.1% to 7% VSS drop at 1.25 times power.
     - high
     - VSS bumps at (50i, 50j), and every bump whose pad overlaps the die feeds the straps under it.
     - signoff ir, shift-mode IR script (planned)
   * - R10
     - The store queue's 12,000 cells did not match 16 entries at 600 cells each.
     - low
     - About 750 cells an entry, and the core is sized again for the chosen ``SQ_DEPTH``.
     - signoff size, first synthesis cell count by unit in the run records (planned)
   * - S1
     - Stores A, B, C to one doubleword in program order execute as C, B, A. When A merges into C it overwrites the
       byte that B wrote into C, and the drain of C loses B's byte.
     - high
     - A late store writes a byte into a younger entry only when no entry between them owns that byte.
     - store_merge, random, model tests ``test_s1_*``, Murphi pipe_merge, broken-rule run pipe_no_merge_stop
   * - S2
     - The core commits a store in the same cycle as a probe classifies it as uncommitted. The store is flagged and
       committed at once, and it either drains into a line that has gone or is lost.
     - high
     - ``cmt_ready`` is registered. The unit drops it, waits a cycle, classifies, shows the flags and raises it one
       cycle after.
     - probes, eviction, Murphi pipe_probe_0, pipe_probe_1, pipe_evict_0, pipe_evict_1, broken-rule run
       pipe_no_handshake
   * - S3
     - Loads that replay with status 2 on a committed store keep taking its half, and without queue pressure the drain
       never gets a free cycle. The loads replay for ever.
     - high
     - A status 2 replay or a waiting fill marks the entry urgent, and urgent entries drain ahead of the pipes.
     - store_merge, Murphi pipe_fillers (bounded drain), broken-rule run pipe_no_urgent
   * - S4
     - A probe for a dirty line arrives while both fill entries hold reads whose fills are queued behind the probe on
       the response channel. No entry can take the probe's data, and the channel deadlocks.
     - high
     - A separate probe buffer (id 2) answers probes and is emptied by ``l2_req`` alone. A miss uses its entry for
       its victim's writeback first, then for its read.
     - probes, random, Murphi l2_s4 (case reached, shown by l2_s4_reached), broken-rule run l2_no_probe_buffer
   * - S5
     - A younger load reads line X ahead of an older load of X, then X is evicted. Another core writes X, and the
       probe for it finds no line and flags nothing (a dirty eviction is not even probed). The older load misses and
       returns the new value while the younger one keeps the old value.
     - high
     - An eviction flags executed, uncommitted loads of the line as violations, as a probe does.
     - eviction, model test ``test_s5_eviction_flags_loads_and_uncommitted_stores``, Murphi pipe_evict_0 and
       pipe_evict_1, broken-rule run pipe_evict_no_lq
   * - S6
     - One ``scan_en`` pin changes while the groups' edges are 2.5 ns apart, so some groups shift once more or once
       less than others, and the change between staggered and common phases can cut a clock pulse short.
     - high
     - ``scan_en`` is registered on phase 0 and retimed for each group on its own phase, and the counter inserts one
       idle shift period whenever the registered value changes.
     - scan (test mode on the RTL, chains not stitched), scan shift simulation through every chain with shift and
       capture cycles (planned), signoff slack in shift and capture
   * - M1
     - A probe arrives for a line whose fill is in an entry but not yet written. The probe finds no tag and is
       answered without data, then the fill is written, and the unit holds a modified line that the L2 records as
       not held.
     - high
     - A probe whose line has a received fill waits for the fill's tag write, then is handled as a held line. A probe
       whose fill has not arrived is answered without data at once.
     - probes, random, Murphi l2_full and l2_s4, broken-rule run l2_no_fill_wait
   * - M2
     - A dirty line is being evicted and its writeback waits in an entry when a probe for it arrives. The
       acknowledge without data leaves first, so the L2 takes the line as not held, then receives a writeback from a
       non-owner, and a cache it granted meanwhile holds stale data.
     - high
     - The acknowledge of a probe to a line under writeback leaves only after the writeback.
     - probes, random, Murphi l2_full, broken-rule run l2_ack_before_writeback
   * - M3
     - A miss evicts dirty line X into entry 0, and a second miss to X takes entry 1. The read of entry 1 leaves ahead
       of the writeback of entry 0, and the L2 fills X from its stale copy.
     - high
     - No entry sends a read while either entry holds an unsent writeback.
     - eviction, random, Murphi l2_full, broken-rule run l2_read_before_writeback
   * - M4
     - The S4 deadlock also occurs for a probe to a shared line, not only a dirty one, when probes without data are
       answered through a fill entry.
     - high
     - The probe buffer answers every probe.
     - probes, Murphi l2_s4, broken-rule run l2_no_probe_buffer
   * - M5
     - Two loads replay with status 2 on a store that drains while they are in M2 and M3. Its drain pulse comes
       before their results, no other store is left to drain, and the loads wait for ever. A load with status 1
       and its fill done pulse can meet in the same way.
     - high
     - ``res_drain_valid`` and ``res_fill_done`` come strictly after every result that named the store or entry. A
       drain is reported one cycle after it, or up to four while a load that may replay on it is in flight, and a
       fill done three cycles after the entry is released. Drains and fill releases wait while the first pass of a
       two-pass load is in flight.
     - store_merge, misaligned (failing in the list above), Murphi broken-rule run pipe_lost_wakeup. The model
       checks a core that retries on a pulse seen in flight, not the delayed pulses.
   * - M6
     - The flags of a surrender are taken two cycles after the tag invalidation. A store that read the tag in the
       cycle of the invalidation still hits, reaches M2 as the flags are taken and is not flagged, commits, and
       stays queued for a line that has gone.
     - high
     - The flags are taken in the third cycle after the invalidation.
     - probes, eviction, Murphi pipe_probe_0, pipe_probe_1, pipe_evict_0, pipe_evict_1, broken-rule run
       pipe_early_classify. The RTL surrender order differs from the model's and has not been model checked.
   * - M7
     - A victim way has no committed store when it is chosen, but a store of its line commits before the
       classification. The eviction goes on, and the store later drains into a way that holds another line.
     - high
     - An eviction waits for the committed stores of its line, as a probe does.
     - eviction, random, Murphi pipe_evict_0 and pipe_evict_1. There is no broken-rule run for it.
   * - B1
     - Stores drain out of order between the halves, so the oldest queued store still holds the index that the next
       store id names, in the other phase. A load carrying that next id meets the store at the same index. The old
       age rule (index(a) > index(b) across phases) takes the store as younger, and the load ignores it.
     - high
     - The same index in the other phase is older (index(a) >= index(b) across phases), in every age compare and in
       the flush.
     - misaligned, which failed with the old rule
   * - B2
     - At ``SQ_DEPTH`` 16 the workload run gives ``load_store_pct`` 92.8 against the goal of 95.
     - medium
     - ``SQ_DEPTH`` 20, and a two-entry skid a pipe, so that a pipe that waits one cycle in A falls one operation
       behind instead of stopping issue.
     - workload (goal ``bench_load_store_pct``)
