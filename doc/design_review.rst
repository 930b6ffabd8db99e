Saltmarsh-LSU design review
===========================

The architecture plan was reviewed before any design work by readers given only the requirements and the plan, each
working concrete cases through it to find faults they could show. Findings R1 to R10 came from that review. A second
review of the design decisions found S1 to S6. Every fix below is part of the specification.

Bench runs are named as in the testbench (workload, bist, resets, probes, misaligned, store_merge, eviction), and
signoff checks by their own names. "Planned" marks a run that does not exist yet. The model tests are the pytest
cases of the Python reference model, which pass (42 of 42).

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
     - store_merge (planned), model tests ``test_r1_*``, Murphi pipeline model (planned)
   * - R2
     - A store records way 2 of set 5, then a miss evicts way 2 or a probe invalidates the line before the drain. The
       drain corrupts another line. Protecting every way with a queued store instead can leave an older load's fill
       with no victim.
     - high
     - Ways with committed stores are never victims and ways with no queued store are preferred. Evicting a way with
       uncommitted stores flags them for reissue. A probe waits for committed stores to drain with priority and flags
       uncommitted stores and executed loads. A store to a victim line misses.
     - eviction and probes (planned), model tests ``test_fill_waits_for_committed_stores_to_drain`` and
       ``test_probe_*``, Murphi pipeline and message models (planned)
   * - R3
     - An 8-byte load at line offset 4 reads only the even half, so bytes 8 to 11 have no source and the forwarding
       and ordering compares miss the odd doubleword.
     - high
     - Every load that crosses a doubleword takes two passes. A store that crosses a doubleword returns status 5.
     - misaligned (planned), model tests ``test_r3_*``
   * - R4
     - One load and one whole-doubleword store a cycle with random halves. A single in-order drain wants the load's
       half half of the time and reaches 0.75 pairs a cycle instead of 1.
     - high
     - Each half drains separately from its oldest committed store in its own free cycles. Probes wait for committed
       stores, so the cross-half order cannot be seen.
     - workload (planned, goals ``bench_load_store_pct`` and ``bench_dual_load_pct``), Murphi pipeline model (planned)
   * - R5
     - ``rst_n`` held low during an APB write. The acknowledge never returns and the SoC's APB stalls. ``presetn``
       alone can change the command while the ``clk`` side samples it.
     - high
     - The ``clk`` reset is synchronized into ``pclk``, and accesses during it or caught by it end with ``pslverr``.
       ``presetn`` clears only the APB registers and handshake, and the crossed command stays stable until the
       acknowledge.
     - resets (planned), signoff crossings
   * - R6
     - The tag macros power up as all ones, so every way looks valid and dirty and the first miss writes back garbage.
       Registered ready outputs take one transfer after ``rst_n`` falls and drop it.
     - high
     - A walk writes every tag row invalid after reset, with the issue port and ``l2_rsp_ready`` low until it ends.
       Ready outputs are ANDed with the reset synchronizer output.
     - resets (planned), signoff gatesim from all ones and random starts, four-state reset simulation (planned)
   * - R7
     - ``scan_en`` selected the group clocks, so it was constant in every mode. The inserted enable was never timed,
       and clock gates with the test pin held at 1 passed no edge, leaving three quarters of the flops without shift
       hold repair.
     - high
     - The group clock muxes select on ``test_mode`` alone, shift and capture both run on the test clocks, and
       ``scan_en`` is free and timed as a 4 ns input.
     - signoff slack in shift and capture at both corners, scan shift simulation on the final netlist (planned)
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
     - store_merge (planned), model tests ``test_s1_*``, Murphi pipeline model (planned)
   * - S2
     - The core commits a store in the same cycle as a probe classifies it as uncommitted. The store is flagged and
       committed at once, and it either drains into a line that has gone or is lost.
     - high
     - ``cmt_ready`` is registered. The unit drops it, waits a cycle, classifies, shows the flags and raises it one
       cycle after.
     - probes and eviction (planned), Murphi pipeline model (planned)
   * - S3
     - Loads that replay with status 2 on a committed store keep taking its half, and without queue pressure the drain
       never gets a free cycle. The loads replay for ever.
     - high
     - A status 2 replay or a waiting fill marks the entry urgent, and urgent entries drain ahead of the pipes.
     - store_merge (planned), Murphi pipeline model (planned, deadlock)
   * - S4
     - A probe for a dirty line arrives while both fill entries hold reads whose fills are queued behind the probe on
       the response channel. No entry can take the probe's data, and the channel deadlocks.
     - high
     - A separate probe buffer (id 2) answers probes and is emptied by ``l2_req`` alone. A miss uses its entry for
       its victim's writeback first, then for its read.
     - probes (planned), Murphi message model (planned)
   * - S5
     - A younger load reads line X ahead of an older load of X, then X is evicted. Another core writes X, and the
       probe for it finds no line and flags nothing (a dirty eviction is not even probed). The older load misses and
       returns the new value while the younger one keeps the old value.
     - high
     - An eviction flags executed, uncommitted loads of the line as violations, as a probe does.
     - eviction (planned), model test ``test_s5_eviction_flags_loads_and_uncommitted_stores``, Murphi pipeline model
       (planned)
   * - S6
     - One ``scan_en`` pin changes while the groups' edges are 2.5 ns apart, so some groups shift once more or once
       less than others, and the change between staggered and common phases can cut a clock pulse short.
     - high
     - ``scan_en`` is registered on phase 0 and retimed for each group on its own phase, and the counter inserts one
       idle shift period whenever the registered value changes.
     - scan shift simulation through every chain with shift and capture cycles (planned), signoff slack in shift and
       capture
