ABC script for synthesis
========================

Two placed runs on the same working RTL (20 December, 06:25, SQ_DEPTH 16) and the same floorplan, grid and placement
scripts, differing only in the ABC script of synthesis. Both at the slow corner in func mode, with scan flops, 5% OCV
and 33 ps uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - placed WNS
     - TNS
   * - delay mapping (``&nf`` with the stock adder map)
     - 83,847
     - -336.5 ps
     - -1,253 ns
   * - speed script (``&if -g`` SOP balancing, ``&synch2``)
     - 74,310
     - -268.8 ps
     - -929 ns

The speed script gave fewer cells and better slack on every path group, so flow/settings.tcl keeps it. The worst paths
of the second run were the pipes' M1 to M2 path through the micro-TLB and the tag compare (-269 ps, 29 stages), the
flush ports into the queues and the issue registers (-165 to -257 ps), the micro-TLB refill (-243 ps), the store
queue's drain to the data macros (-175 to -225 ps) and the M2 store write into the store queue (-169 ps). Each went
to the RTL as a separate fix.
