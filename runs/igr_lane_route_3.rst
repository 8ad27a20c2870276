igr_lane routing, run 3
=======================

The partition from commit 11fe2d1 with the flow of routing run 2 and the core tree delayed at its root.
This is the layout in ``build/igr_lane/final`` and the one that sign-off runs 1 to 3 judged. Figures
are from the flow's own reports on the extracted database (``final_func`` and ``final_shift``), setup
at the slow corner and hold at the fast one. Insertion is the late arrival (5% derate) from the
partition's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
     - routed and repaired
   * - setup WNS, lane_clk
     - +48.3 ps (ideal clocks)
     - +89.6 ps
     - +90.4 ps
   * - setup WNS, core_clk
     - +101.5 ps (ideal clocks)
     - +94.1 ps
     - +94.2 ps
   * - setup TNS, both clocks
     - 0
     - 0
     - 0
   * - hold WNS, functional / shift
     - +18.1 ps (ideal clocks)
     - +12.0 ps (merged)
     - +12.2 / +12.2 ps
   * - lane_clk insertion, mean / skew
     -
     - 201.8 / 6.3 ps
     - 192.6 / 5.1 ps
   * - core_clk insertion, mean / skew
     -
     - 207.5 / 11.0 ps
     - 203.0 / 12.0 ps
   * - overflow, router violations
     -
     - 0
     - 0
   * - cells, cell area
     - 8,873, 1,604.5 um2
     - 9,572, 1,678.8 um2
     - 9,609, 1,681.7 um2

At the fast corner the lane tree's mean is 113.2 ps and the core tree's 111.8 ps, with skews of 5.3 and
5.4 ps. Global route used 25.6% of the resources and the tightest gcell 83% of what detailed routing
can fill (at 11.4, 57.0 um, under the north pins). Detailed routing ended with no violation in its
fourth pass. The flow's own static drop at the slow corner was 0.67% on VDD and 0.74% on VSS.

The routed database met functional mode with no change. In shift mode the removal checks of the reset
inputs failed, since the functional bound on those inputs keeps them out of the merged constraints::

    5_route in shift mode: setup 7084.0 ps, hold -55.3 ps, 0 electrical violations

The shift repair added 37 buffers on the reset inputs, after which removal had +22.6 ps (fast) and the
recovery checks on those inputs kept +501.6 ps at the slow corner. The functional pass that followed found nothing to do.

The project's clock report, run on the partition alone (final netlist and SPEF, no derate), gave::

    core_clk     -          slow      195      202.0    11.5     600/100  ok
    lane_clk     -          slow     2373      183.1     4.9      350/80  ok
    core_clk     -          fast      195      108.2     5.2     600/100  ok
    lane_clk     -          fast     2373      108.9     5.1      350/80  ok

Its limits are those of the whole path from the top's pins, so the lane tree leaves 167 ps and the
core tree 398 ps to the top. The same report from the top's pins, and the flat timing with the top,
need the top's routed database and were not run.

A rebuild from the clock tree onwards, after a rename of a local variable in a hook, gave the same DEF,
GDS, netlist, SPEF, LEF and Liberty views byte for byte.

Two project checks ran on the final netlist and SPEF of the partition alone. The scan flush
(``tests/scan/run.sh``) traced four chains of 1,192, 1,171, 92 and 93 flops and shifted a random stream
through them with no wrong bit. The Gray-bus report gave the elastic buffer's write pointer 159.8 ps of
delay and 5.1 ps of spread at the slow corner, and the read pointer 172.0 ps and 21.8 ps, against
800 ps and 150 ps.
