Design fault mends and the run of 6310193
==========================================

Four faults broke rules of the interface on legal input. Each was mended at its cause, each got a test in the
testbench that fails on the RTL before the mend (cfddb01), and all four went into one synthesis, 6310193, which
starts a new layout from an empty build folder. The figures of earlier runs in the README and in the other records
are of the RTL before the mends.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - fault
     - cause
     - mend
   * - probe of a dirty victim deadlocks
     - an entry whose read waited for the other entry's writeback acknowledge (``wb_pending_other``) also held its
       own writeback back. A probe of that victim line waited for the hand-off with ``l2_rsp_ready`` low, so the
       acknowledge could never be taken
     - a blocked entry hands its writeback alone (``entry_wb_handed``) and its read at a later common edge. The L2
       side sets only the flags of the messages it is handed. No wait of a held probe depends on a response beat
   * - more lines of one set in use than ways
     - victim choice ignored a line filled for an operation that had not read it yet, so younger fills evicted the
       line that the oldest operation needed, and their flushes started the same fills again
     - the oldest uncommitted operation is found from the ids after the last commits. Its lines stay out of victim
       choice until the next commit, and once it has got status 4 a younger miss takes an entry only if the other
       stays free. The bound (four status 1 or 4 results) is in the interface
   * - first doubleword of a two-pass load
     - the load entered the cross check only at its second pass's M2, so between its passes neither stores in M2
       nor surrenders checked the first doubleword
     - the first doubleword is recorded one cycle after the first pass's M2, from flops, and checked on the way in
       against a store or a surrender of that cycle. An unflagged entry is freed when the second pass does not
       complete
   * - APB read cut by ``rst_n``
     - ``read_data`` and ``ack`` were cleared by the clk reset while the pclk side still saw the old acknowledge,
       so the read ended OKAY with the cleared word, or with a mix of both words
     - ``read_data`` has no reset and an acknowledged access blocks a new one until the request falls. A cut read
       ends with ``pslverr`` or completes with the value from before the reset

Tests, each in an existing run of the testbench, with the line each printed on cfddb01:

.. code-block:: text

   probes      ERROR cycle 7634: set 8: probe of line 228000a88 not answered within 2000 cycles while the writeback
               acknowledge of line 2280009c8 waits at the L2, l2_rsp_ready 0
   eviction    ERROR cycle 108763: set 27 of 6 pages, L2 latency 10: no commit for 4000 cycles, 34 of 96 operations
               committed, the oldest store #13790 va face000166e8 size 8 lq 09 sq 31 after 213 replays
   misaligned  ERROR cycle 22559:  load #3256 ... returned its first doubleword from before the older store #3255
               (M2 in cycle 22541, load result in cycle 22547) and was not flagged
   resets      ERROR cycle 33699: read of 008 with rst_n falling 20.0 ns after its setup edge ended OKAY 30.0 ns
               after the fall with 00000000, not 00000002 from before the reset

The eviction run also holds the oldest operation to the interface's bound at the ports: at most four results with
status 1 or 4 from issues after the last older commit. The largest count was 3 (L2 latency 16 and 10) and 2 (12 and
8). An oldest operation that is flushed is not judged, because the bound does not cover a flush: 6 to 18 of them a
latency, each flagged by an eviction whose victim was chosen before its access, the second exception that the
interface names. Set to a bound of 1, the check failed at latency 16 (``the oldest load lq 08 sq 09 ... got 2
results with status 1 or 4``).

The misaligned test reaches the store between the passes in 12 of 40 trials, and only one delay of the sweep gives
the old bytes on cfddb01, so a change of the fill timing can move it out of the window. Its probe case reaches the
window in 20 of 40 trials.

Sign-off's function checks on 6310193 (``--only lock,design,bench,coverage,mutants``): all pass. The workload
figures stay at 100% dual-load and 5 cycles hit latency. Load and store throughput reads 97.3% against 96.9% on
cfddb01, and the figure moved with the forward-progress mend, the only one that changes fill entry allocation.
Mutants leave survivors
20 and 103, the same two mutants as before (103 was numbered 101 in the draw of cfddb01).
