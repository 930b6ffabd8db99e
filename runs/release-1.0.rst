Release 1.0 sign-off run
========================

Release 1.0 is commit 6deebe6, tagged ``v1.0``. We cloned it into an empty folder with an empty build folder and
ran ``make -j2 signoff`` once. The run built every stage from synthesis to GDS, ran the signoff command at
``-j 6 --record``, built the hand-off views and ran the project's own scripts. Thread counts are those of the
makefiles: 8 for synthesis, placement, the tree, repair and detailed routing, 4 for the global route stages, the
views and the own scripts. The run took 12,695 s (3 h 32 min) and ended with exit status 2, because the signoff
command failed and one own script failed.

**The block is not signed off.** The verdict was::

    SIGNOFF FAIL lsu (not signed off): 23 passed; failed: exceptions; open: slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the development tree, where the locked limits are not present for
comparison. ``record`` only wrote its figures (``--record``), which runs/signoff.csv held at v1.0.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - result
   * - synthesis
     - 06:27
     - 76,152 cells (sign-off size), 16,271 um2 with the macros
   * - floorplan, grid, placement, scan stitching
     - 06:38
     - scan groups of 2,607, 2,606, 2,627 and 2,586 flops; chains of 1,291 to 1,314 flops, 5 lockup latches
   * - clock trees (flow/cts.tcl)
     - 06:49
     - 874 cells by electrical repair after the tree
   * - timing repair, one mode and corner a step
     - 07:03
     - func SS setup -178.1 -> -22.5 ps; hold closed at placement in every mode (1,192 cells in func, 411 in
       capture FF)
   * - global route and its repair
     - 07:12
     - func SS setup -133.9 -> -51.1 ps (TNS -3.38 ns), hold -12.8 ps; no overflow
   * - detailed route
     - 08:28
     - 4,547 s at 8 threads, 32.6 GB peak; markers 27,379, 4,476, 3,608, then 4 and 0 after the fifth pass;
       957,964 um of wire, 1,060,272 vias
   * - finish (fill, GDS)
     - 08:28
     - from the detailed route; the ECO stage is left out of ``make final`` (closure-passes.rst, ECO stage)
   * - signoff command
     - 09:46
     - 4,438 s at ``-j 6``
   * - views and own scripts
     - 09:59
     - below

Sign-off checks
---------------

Every check that failed or stayed open, with the tool's own line:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup
     - func SS -0.0609 ns, ``u_stq.drain_select_q[12]`` to ``u_data_w3_h0.u_macro/wd_in[55]``; 412 of 22,101
       endpoints miss, 4.65 ns in all. Met at TT and FF and in capture and shift
   * - slack, hold
     - func -8.9 ps at FF (49 endpoints, ``l2_rsp_data[163]`` into the L2 entry bank), -7.1 ps at SS (4); capture
       and shift -6.9 ps at SS (17 and 16 endpoints, ``u_miss_ctrl.stage_data`` into the probe bank), -6.4 ps at
       FF (47 and 45)
   * - clocks
     - slew 68.3 ps at TT against 60 on 33 of 10,448 clock pins (store queue flops), every mode
   * - electrical
     - slew over 0.32 ns on 81 pins at SS (worst 0.402 ns at ``u_stq.g_entry[8].way_q[1]``, SI), 23 at TT and FF,
       in func and capture
   * - exceptions
     - ``2 of 14 exceptions match no path in any mode``: the max delay and hold false path of the clk_l2 to pclk
       scan link through the lockup latches (constraints/lsu_functional_ports.tcl, lines 41 and 42)

The other 23 checks passed: design, bench (18 items), coverage, mutants, gatesim (24 items), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
constrained and goals. Gatesim passes every run, test=tlb from seed 2 included (see closure-passes.rst, Page fault
count of test=tlb).

The exceptions line disagrees with a timing session of our own on the same database and SPEF with the func SDC:
the path from ``scan_lockup_7_4`` (a clk_l2 latch of chain 7) to ``u_apb.prdata[29]`` SI is reported in the path
delay group under the 1.111 ns max delay, with 0.872 ns of slack, and the constrained check, which requires that
bound on every crossing, passes. The row stays open with a ``tool:`` reason, and ``make check-scan-link`` (added
after the release) stands in for it.

Figures the run recorded (runs/signoff.csv at v1.0): 76,152 synthesized cells, 12,025 um2 of cells, die 34,135 um2, core
aspect 1.600, 957,964 um of wire, 71.1 mW, setup slack -0.0609 ns, hold slack -0.0089 ns, 88,957 timed endpoints.

Own scripts
-----------

::

    PASS slvt_share 0.00% of 85720 cells (limit 25%)
    PASS utilization_outline 56.99% utilization, aspect 1.600, core 143.42 x 229.50 um (32916 um2), die 146.66 x 232.74 um (34135 um2)
    PASS m7_reservation 0 signal shapes on reserved M7 tracks, 0 above M7, 0 supply shapes on reserved tracks, 0 reserved tracks unblocked
    PASS ir_drop_shift VDD 0.39%, VSS 0.39% at TT, 1.25 times 14.56 mW (limit 3.0%)
    PASS shift_stagger 2.301 ns least gap between neighbouring groups at SS (at least 2.0 ns); SS 2.302 ns (0-1 2.386, 1-2 2.302, 2-3 2.336, 3-0 2.302); FF 2.384 ns (0-1 2.399, 1-2 2.384, 2-3 2.397, 3-0 2.404)
    PASS reset_xcheck PASS no control output of build/flow/6_final.v is unknown after reset
    PASS scan_chains PASS every chain of build/flow/scan_chains.json shifts its pattern through build/flow/6_final.v, with every macro enable low
    FAIL clock_tree clk skew 105.0 ps at SS; clk skew 82.5 ps at FF; shift_clk1 insertion 811.4 ps at SS; shift_clk3 insertion 800.5 ps at SS; group means 29.3 ps apart at SS; group means 24.5 ps apart at FF

Insertion delay of each clock on the final database with the SPEF of the views, from the clock tree check:

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - SS min / mean / max
     - FF min / mean / max
     - skew SS, FF
   * - ``clk``
     - 8,358
     - 507.7 / 535.3 / 612.7 ps
     - 288.5 / 310.5 / 371.0 ps
     - 105.0, 82.5 ps
   * - ``clk_l2``
     - 2,027
     - 514.7 / 541.5 / 558.3 ps
     - 287.0 / 302.8 / 314.9 ps
     - 43.6, 27.9 ps
   * - ``pclk``
     - 53
     - 97.2 / 98.1 / 98.9 ps
     - 54.0 / 54.9 / 55.8 ps
     - 1.7, 1.8 ps
   * - ``test_clk`` (its own flops)
     - 12
     - 62.1 / 62.4 / 62.7 ps
     - 35.6 / 35.8 / 36.0 ps
     - 0.6, 0.4 ps
   * - shift group clocks
     - 2,589 to 2,630
     - 695.0 to 811.4 ps
     - 389.6 to 465.6 ps
     - 43.1 to 92.3, 30.2 to 76.0 ps

``clk_l2``'s mean is 6.2 ps later than ``clk``'s at SS and 7.7 ps earlier at FF. The tree of this release misses
the clock plan on ``clk`` skew, the group balance and two group insertions, and the SRAM clock pins set the late
end of ``clk``.

Netlist results
---------------

Run in the same clone on the release's final netlist after the sign-off run:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make bist-netlist``
     - BIST started by an APB write of 1 to ``BIST_CTRL``; done after 5,121 cycles with ``tlb_ready`` low (5,218
       from the write's setup phase to ``iss_ready``). ``BIST_STATUS`` 00010000, ``STATUS`` 0000000a,
       ``ERR_STATUS``, ``ERR_ADDR`` and ``ERR_ADDR_HI`` 0. 38 s
   * - ``make bist-netlist-fault``
     - with bit 2 of ``u_data_w1_h0`` stuck, BIST fails with fail bits 000000000100, that macro alone
   * - scan shift (own script scan_chains)
     - every chain of ``scan_chains.json`` shifts its pattern through the netlist from ``test_mode`` rising with the
       four groups staggered; no macro enable is high in shift
   * - ``make views-scan-check``
     - the chain definitions read back from ``lsu_scan_chains.txt`` (8 chains, 10,423 cells) shift their patterns
       through the views' netlist; 33,828 macro enable samples in shift, none high or unknown. 184 s
   * - four-state reset (own script reset_xcheck)
     - no control output unknown after reset

The chain lengths are 1,302 and 1,301 (group 0), 1,303 and 1,303 (group 1), 1,314 and 1,313 (group 2), and
1,291 and 1,291 (group 3), with one lockup latch in chains 1, 3 and 5 and two in chain 7.

Timing models against the flat block
------------------------------------

``make views-compare`` in the same clone (322 s), worst difference model minus flat over every arc:

.. list-table::
   :header-rows: 1

   * - arcs
     - SS
     - FF
   * - input setup (709 arcs)
     - +47.4 ps at ``l2_req_ready``, optimistic
     - +26.6 ps at ``iss_sq_id[6]``, optimistic
   * - input hold (705 arcs)
     - +34.6 ps at ``scan_in[2]``, optimistic
     - +21.0 ps at ``scan_in[2]``, optimistic
   * - clock-to-output, late (532 arcs)
     - -32.9 ps at ``iss_ready``, pessimistic
     - -19.6 ps at ``iss_ready``, pessimistic
   * - clock-to-output, early
     - +270.9 ps at ``iss_ready``, optimistic for hold
     - +162.9 ps at ``iss_ready``, optimistic for hold
   * - ``clk`` insertion in the model
     - 425.3 to 601.3 ps
     - 254.5 to 356.1 ps

No path runs from an input straight to an output, in the flat block or the model. The optimistic input figures
are the OCV derates that the models do not carry, and the early clock-to-output is the single arc per output
(doc/integration.rst, Known limits).

Fault cases of the own scripts
------------------------------

``make check-fault`` with the release's final database as the source: slvt_share, utilization_outline,
m7_reservation, shift_stagger, clock_tree and scan_link each fail on their case. **ir_drop_shift passes its case**
(VDD vias from M2 removed over the westmost 38 um of the core): the drop rises from 0.39% to 2.39%, under the 3%
limit, so on this grid the case is no longer a bad enough input. Removing them over 76 um instead stopped the drop
analysis (PSM-0069) before a verdict. The case stays as it is and is listed here as a miss; the check needs a case
that it fails on this grid.

Not run or not checked
----------------------

- The ECO stage did not run: ``make final`` takes the detailed route until the ECO route routes clean.
- The signoff command's lock check compared nothing in the clone.
