Second round of RTL timing fixes
================================

Placed runs on working trees between the commits 8712a5e and dc9b8c1 (20 December, 07:48 to 08:35), SQ_DEPTH 16,
slow corner, func mode, scan flops, 5% OCV, 33 ps uncertainty, ideal clocks, placement parasitics.

The fixes were: the store queue chooses each half's drain a cycle ahead, so every drain output leaves a flop; the
flush ports are registered before they reach the pipes, results, issue registers and cross check; the micro-TLB is
looked up in the last A cycle and its result registered into M1; every tag macro write pin comes from a register;
the address add became a 12-bit page-offset adder and a page increment; the queues' priority searches became
Sklansky prefix trees.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS
     - TNS
   * - before (RTL of 06:40)
     - 83,847
     - -336.5 ps
     - -1,253 ns
   * - queue fixes only
     - 75,000 (about)
     - -109.2 ps
     - -147 ns
   * - core fixes, first half
     - 73,200
     - -123.6 ps
     - -97.9 ns
   * - all but two small core changes
     - 73,736
     - -72.6 ps
     - -30.0 ns
   * - all changes
     - 72,400
     - -117.2 ps
     - -25.9 ns

The last two runs differ by two small changes in the pipe; their worst path is the same one, and most of the 45 ps
between them is placement. Worst paths of the last run::

    -117.2    21     u_pipe0       u_stq         clk     u_pipe0.m2_ppn[19]$_DFF_P_/QN -> u_stq.g_entry[12].data_q[52]$_DFF_P_/D
    -69.1     24     u_issue       u_pipe0       clk     u_issue.a_op[0][91]$_DFFE_PP_/QN -> u_pipe0.m1_ppn[22]$_DFF_P_/D
    -56.0     25     u_pipe1       u_stq         clk     u_pipe1.m2_ppn[2]$_DFF_P_/QN -> u_stq.g_entry[0].data_q[18]$_DFF_P_/D
    -49.5     21     u_pipe0       u_result1     clk     u_pipe0.m2_ppn[11]$_DFF_P_/QN -> u_result1.m3_status[2]$_DFF_P_/D
    -32.7     22     u_pipe0       u_miss_ctrl   clk     u_pipe0.m2_ppn[11]$_DFF_P_/QN -> u_miss_ctrl.entry_line[1][11]$_DFFE_PP_/D

Almost all of the remaining TNS (22.5 of 25.9 ns) starts at the pipes' M2 page register and ends in the store queue's
entry data: the page compare against every entry, the merge and the write all sit in M2. Since the micro-TLB moved
into A, the page is in a register from the start of M1, so the next fix is to compare it there and register the
match bits. The hold slack of -6.5 ps is with ideal clocks, before any tree or hold repair.
