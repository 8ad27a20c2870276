igr_lane placement, run 4
=========================

The committed partition RTL (c8c6177) with chains ordered in columns. Detailed placement at the slow
corner, ideal clocks. This run's placed DEF, LEF and Liberty views (slow, typical and fast, each
written in a session of its own from the functional constraints without their driving cell) are in
``build/igr_lane/abstract``. Two more runs from synthesis on the same inputs gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup WNS, lane_clk
     - +39.3 ps
     - +34.0 ps
   * - setup WNS, core_clk
     - +47.7 ps
     - +109.6 ps
   * - TNS, both clocks
     - 0
     - 0
   * - slack of the 800 ps crossing bounds
     - +699.1 ps
     - +699.3 ps
   * - hold WNS (ideal clocks)
     - +17.6 ps
     - +16.7 ps
   * - cells (flops)
     - 8,894 (2,568)
     - 8,894 (2,568)
   * - utilization
     - 0.609
     - 0.609
   * - chains (flops)
     - 1,182 / 1,181 / 93 / 92
     - 1,168 / 1,195 / 92 / 93

The core_clk limit is now the partition's own outputs (``u_stat_sync.stage2[1]`` to ``stat_am_lock``,
+109.6 ps). The lane_clk limit stays the ripple increment of the counters
(``u_counters.u_bip.count[0]`` to ``count[31]``, 27 OR stages, +34.0 ps), which moves by some 20 ps
from one synthesis to the next. It has no long wire, so the clock tree's skew inside the counter is
what can still take it. The floorplan check passed: utilization 0.609, no cell in the margin or out
of the counter band, all 465 signal pins on their edges, four chains each on one clock and none ending
on a synchronizer's first stage, pins and wires on M6 or below.

The shift mode, timed on the same database at ideal clocks, had +7,159 ps of setup and +16.7 ps of
hold. Clock tree, routing, the fast corner and sign-off's early run were not run.
