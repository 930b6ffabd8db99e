Placement at SQ_DEPTH 20
========================

Two placed runs with the flow of commit 7ef25e2 (four threads), slow corner, func mode, scan flops, 5% OCV, 33 ps
setup uncertainty, ideal clocks and placement parasitics. The first is on the RTL of commit 3ae2a1b, the second on
7ef25e2, which moves the store queue's page compare into M1.

Synthesis of 7ef25e2 gives 79,540 cells (13,647 LVT, 65,881 RVT, no SLVT) and 16,674 um2 including the macros.
The core is 144.94 um by 232.20 um (height over width 1.602). After global placement and repair 82,688 cells fill
54.3% of it, and the floorplan check passes all twelve items.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS
     - TNS
     - worst path
   * - 3ae2a1b
     - -209.6 ps
     - -402.8 ns
     - u_pipe0.m2_ppn to the store queue's entry data, 25 stages
   * - 7ef25e2
     - -101.8 ps
     - -57.4 ns
     - the registered flush id to the store queue's entry data, 22 stages

The deeper queue (20 entries, chosen on throughput) made the M2 page compare against every entry the longest path
of 3ae2a1b. On 7ef25e2 the M2 page register no longer starts any of the twenty worst path groups::

    -101.8    22     flush_seen_lq_id[3]$_DFF_P_ u_stq  clk  flush_seen_lq_id[3]$_DFF_P_/QN -> u_stq.g_entry[9].data_q[56]$_DFF_P_/D
    -90.0     22     u_stq         u_stq         clk     u_stq.m2_entered_q[0]$_SDFF_PN0_/QN -> u_stq.g_entry[13].data_q[36]$_DFF_P_/D
    -80.1     19     u_issue       u_data_w3_h1  clk     u_issue.a_op[1][70]$_DFFE_PP_/QN -> u_data_w3_h1.u_macro/addr_in[1]
    -64.3     23     u_issue       u_pipe0       clk     u_issue.a_op[0][82]$_SDFFCE_PP0P_/QN -> u_pipe0.m1_ppn[22]$_DFF_P_/D
    -59.3     21     flush_seen_lq_id[3]$_DFF_P_ u_cross_check ...
    -46.4     24     u_miss_ctrl   u_stq         clk     u_miss_ctrl.job_way[0]$_DFFE_PP_/QN -> u_stq.drain_urgent_q[1]$_SDFF_PN0_/D

The target of -55 ps is missed by 47 ps. What is left: the flush kill reaching the store write enable and the merge
in M2, the store queue's own forwarding and merge data path over 20 entries, the A stage's address to the far data
macros of way 3, and the micro-TLB lookup in A. Each needs an RTL change: decode the flush against the queue ids one
cycle ahead, split the merge write, and place the A-stage address registers nearer the macros or duplicate them per
column. These are not done.

Hold slack of -6.5 ps is with ideal clocks and no hold repair. Global placement repaired every slew and capacitance
violation. Detailed routing, the clock tree and every other mode and corner have not been run.
