Protocol models
===============

``make model`` on commit 303ca47 (the models as committed), rumur 2025.02.02, four threads. Every checking run passed
and every run with a rule deliberately broken failed with the expected message. Part of the run reused results
of an identical earlier run of the same model files; the state counts below are from the runs that were repeated.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - l2_full (two lines, two ways, liveness)
     - pass
     - 1,487,917
     - 45 s
   * - l2_s4 (three lines, both entries waiting on fills while a dirty line is probed)
     - pass
     - 2,421,335
     - 155 to 176 s
   * - pipe_merge, pipe_halves, pipe_fillers
     - pass
     - 45,108 to 49,079
     - 5 to 15 s
   * - pipe_probe_0, pipe_probe_1
     - pass
     - 2,184,123 and 3,252,368
     - 98 to 113 s
   * - pipe_evict_0, pipe_evict_1
     - pass
     - 2,263,392 and 3,289,542
     - 96 to 112 s

pipe_probe_1 and pipe_evict_1 first ran past the five-minute limit. They now leave out the third store of their
program, which keeps both lines holding a queued store, so the victim choice between a way with only uncommitted
stores and a way with a committed store is still reached (pipe_victim_reached shows it in nine steps).

The twelve broken-rule runs (l2_no_fill_wait, l2_ack_before_writeback, l2_read_before_writeback, l2_no_probe_buffer,
pipe_no_merge_stop, pipe_lost_wakeup, pipe_no_urgent, pipe_no_handshake, pipe_evict_no_lq, pipe_early_classify and
the two witness runs) each failed within 31 s. Their traces are in tests/cases/murphi/. What each found and the rule
it led to is in the specification, section Findings of the protocol models.

The RTL was changed after these runs in three places that the models do not follow: the surrender order, the delayed
wake-up pulses and the urgent marking of a blocked fill. The models were not run against those changes.
