Bench runs and the store queue's depth
======================================

All figures are from ``signoff run signoff/lsu.toml --only lock,design,bench,mutants`` unless a row says otherwise.

Throughput. The workload run issues one load and one whole-doubleword store a cycle with the halves drawn at random.
On commit 8712a5e it gave load_store_pct 89.9 against the goal of 95, with dual_load_pct 100 and
hit_latency_cycles 5. Two causes were found by counting cycles in the run:

- ``iss_ready`` was low in 149 of 1,673 cycles. When a store waited for a free store-queue index, the core issued one
  operation alone, its pairs slipped, and two loads then met in one half on different doublewords about half the
  time. The one-entry skid turned each such wait into a cycle without ``iss_ready``. A two-entry skid per pipe
  removed all of them.
- The rest is the life of a store-queue index: from issue through the result, commit, drain and the drain report
  before the core can reuse it. At one store a cycle the queue must hold that many stores.

Depth against throughput, measured on the workload run with the two-entry skid (private builds, the bench taking the
depth from lsu_pkg):

.. list-table::
   :header-rows: 1

   * - SQ_DEPTH
     - 12
     - 16
     - 20
     - 24
   * - load_store_pct
     - 85.3
     - 92.8
     - 96.8
     - 99.1

We chose 20, the smallest depth that meets the goal. Commit 3ae2a1b with SQ_DEPTH 20 gives::

    PASS  bench        18 of 18 items passed, 140 s
    figures: bench_dual_load_pct=100 bench_load_store_pct=96.9 bench_hit_latency_cycles=5

Age rule. Before commit 3ae2a1b the misaligned run failed under the sign-off command's seed::

    load #256 va face00002904 size 8 lq 0c sq 24 replayed with status 2, and no older overlapping store is left to
    drain after it

The halves drain out of order, so the oldest queued store can still hold the index that a load's next store id
names, with the other phase bit. The old rule called that store younger; the store queue's search already treated it
as older. The rule now makes the same index in the other phase a lap older, in the package, the queues' flush checks,
the bench and the reference model, and the run passes.

Mutants on commit f350ea1: 25 of 30 caught over all modules (bar 26) and 19 of 20 in control logic (bar 14).

Mutant survivors
----------------

The sign-off mutant check on 06dc8e8 passed its bars with four survivors. Two of them got a test, and two cannot
be seen at the ports:

.. list-table::
   :header-rows: 1

   * - survivor
     - result
   * - 1: ``fill_way[1]`` stuck at 1 in the pseudo-LRU update of ``lsu_tag_ctrl``
     - caught by test=eviction, which now fills every set four times with no hit between the fills (the second
       passes of crossing loads whose first pass replays with status 2) and requires each of the set's four dirty
       lines to be written back once. The mutant fails in set 0 when applied to every set and in set 62 alone
   * - 103: the arm of ``a_pipe0_older`` for a new operation on pipe 0 alone, in ``lsu_issue``
     - caught by test=store_merge, which issues a store that waits in A behind an older load to its half and, a
       cycle later, a younger load of the store's bytes on the other pipe; the load must forward without a
       violation. The mutant is flagged in each pipe 0 round
   * - 20: the shift hold of one data macro's chip enable stuck off
     - not seen at the ports: the write enable is still held, so shift only reads that macro, and reset and the
       tag walk follow every shift. The macro enable checker (``make macro-hold-rtl``) fails on it
   * - 101: ``walk_set`` loaded with 4 instead of 0 while BIST runs
     - equivalent at the ports: the first cycle after BIST sets ``walk_set`` to 0 again, so only one tag write of
       the walk goes to set 4 before set 0, and the walk then writes all 64 sets. Shown by a traced BIST run, not
       by a proof

With both tests, bench (18 items), coverage (10 items) and mutants (2 items) pass, and survivors 20 and 101 are
the only ones left; signoff/pending lists them. The eviction run takes about 2.2 s of the bench's 40 s. The new tests have not yet run on a
netlist.

Byte overlap in the load queue's ordering check
-----------------------------------------------

A store flags a younger finished load only when the two share a byte. A flag costs a flush and a reissue, never a
wrong value, so only a count of the violations can show a store that flags too much.

test=store_merge has 32 trials in which a younger load finishes first and the older store to its doubleword issues
one to three cycles after it. The store takes each pipe in turn, the load takes either pipe, and eight pairs of byte
ranges are run. Sixteen trials are disjoint and must raise no violation. In the other sixteen the load reads the
store's last byte alone and must be flagged, which shows that each trial reaches the check.

.. list-table::
   :header-rows: 1

   * - RTL
     - test=store_merge
   * - as it stands
     - BENCH PASS
   * - ``store_hit_1`` of ``lsu_ldq`` with ``|`` in place of ``&`` in its byte compare
     - BENCH FAIL, 8 errors, one for each disjoint pair on pipe 1
   * - ``store_hit_0`` with the same change
     - BENCH FAIL, 8 errors, one for each disjoint pair on pipe 0

The three rows are private ``make sim SIM_RUN='+test=store_merge'`` builds. With the trials in, ``signoff run
signoff/lsu.toml --only lock,design,bench,coverage,mutants`` passes every item (bench 18, coverage 10, mutants 2,
with survivors 20 and 103), and the twelve runs take 22.0 s together. The trials have not yet run on a netlist.

The two-pass loads are not covered. With the same change in either byte compare of ``lsu_cross_check`` (an entry's
store compare, or the check of a store in M2 on the way in), every one of the twelve runs still ends in BENCH PASS
(private ``make sim`` builds), because no test counts the violations of a two-pass load whose first doubleword shares
no byte with an older store. This is listed as a weakness of the bench.
