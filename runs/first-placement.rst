First synthesis and placement
=============================

Run on the working RTL of 20 December, 05:10, before the first RTL commit, with SQ_DEPTH 16. The scripts were those
of commit f60590e in an earlier form (delay-mapping ABC script). The figures decided the depth question and the
first round of RTL timing work.

Synthesis (Yosys, slow corner, RVT flops, RVT and LVT logic) gave 71,885 cells, 8,578 of them flops, 56 clock gates
and 6,116 ABC buffers, in 8,394 um2 of cells and 6,554 um2 of macros. Cells by unit, from a per-module mapping:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - planned
   * - store queue (16 entries)
     - 19,800
     - 12,000
   * - micro-TLB
     - 7,300
     - 6,000
   * - L2 side (channel registers, line and probe buffers)
     - 7,000
     - 5,500 with the fill buffer
   * - miss control
     - 5,700
     -
   * - load queue
     - 5,600
     - 4,000
   * - tag control
     - 3,400
     -
   * - issue registers
     - 2,500
     -
   * - each pipe (M1, M2)
     - 1,900
     - 6,000 for both with issue
   * - each result stage (M3)
     - 1,500
     -

The store queue came to about 1,240 cells an entry, not 750. At 12 entries the block stays near 67,000 synthesized
cells, so no depth in the allowed range brings it to the planned 50,000. The depth was settled later on the
workload's throughput (see the bench record): 20 entries.

Placement at the slow corner in func mode, with scan flops, 5% OCV and 33 ps uncertainty, ideal clocks and
placement parasitics::

    WNS -1060.5 ps
    TNS -3546433.4 ps
    hold WNS 22.4 ps
    -1060.5   68     _130310_      u_tag_p0_k1   clk     _130310_/QN -> u_tag_p0_k1.u_macro/wen_in
    -1038.7   59     u_stq         u_tag_p1_k1   clk     u_stq.entry_flagged[0]$_SDFFE_PP0P_/QN -> u_tag_p1_k1.u_macro/wdata_in[31]
    -869.0    51     u_stq         u_data_w0_h1  clk     u_stq.entry_flagged[0]$_SDFFE_PP0P_/QN -> u_data_w0_h1.u_macro/addr_in[4]
    -857.7    28     port          u_miss_ctrl   clk     cmt_flush_lq_id[3] -> u_miss_ctrl.entry_line[0][24]$_DFFE_PP_/D
    -856.1    38     u_pipe0       u_stq         clk     u_pipe0.m2_ppn[3]$_DFF_P_/QN -> u_stq.g_entry[7].data_q[55]$_DFFE_PP_/D

Repair stopped at once (RSZ-0062): the misses were logic depth, 40 to 72 cells in one cycle. The causes were in
the RTL: the miss engine drove the tag macros' write pins through its whole state decode, the store queue chose its
drain entry combinationally and the bank arbiter passed it straight to the macro pins, and the commit and flush
ports reached deep logic without a register. The fixes that followed registered the tag write request and the drain
choice, and moved the flush decode.
