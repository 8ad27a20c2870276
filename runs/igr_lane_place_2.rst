igr_lane placement, run 2
=========================

The same RTL as run 1, with synthesis built for a late cell derate of 1.10 and with buffers at the
scan ports. Detailed placement at the slow corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS, lane_clk
     - +54.9 ps
     - +96.3 ps
   * - setup WNS, core_clk
     - +90.0 ps
     - +103.3 ps
   * - TNS, both clocks
     - 0
     - 0
   * - slack of the 800 ps crossing bounds
     - not reported
     - +720.4 ps
   * - hold WNS (ideal clocks)
     - -7.7 ps
     - +16.7 ps
   * - cells (flops)
     - 8,843 (2,556)
     - 8,854 (2,556)
   * - cell area, utilization
     - 1,598.1 um2, 0.608
     - 1,598.6 um2, 0.610
   * - SLVT share
     - 0.2%
     - 0.9%

The margin cost 0.5 um2. The counter increments are still ripple chains, now with 96 ps left
(``u_counters.u_bip.count[0]`` to ``count[31]``), so the extra derate went into faster cells on the
chain rather than into a new adder. The worst hold paths that run 1 listed ran from the scan input ports, unbuffered then, to the first
flop of their chains (-0.4 ps at ``scan_in[2]``). These ports now have buffers. No path fails.
