igr_lane routing, run 1
=======================

The first run of the partition through global and detailed routing, fill and GDS, from commit 11fe2d1
(the partitions' ``cfg_valid`` pin, which the floorplan's pin list gained). The layout's constraints
were the functional ones with ``scan_en`` free, as in placement. Timing is from the extracted routed
database, at the slow corner for setup and the fast corner for hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - stage reached
     - GDS (``6_final``)
   * - setup WNS / TNS, lane_clk / core_clk (slow)
     - +67.0 / +78.4 ps, TNS 0
   * - hold WNS, functional mode (fast)
     - +12.3 ps
   * - hold WNS, shift mode (slow / fast)
     - -94.4 / -74.3 ps, 173 endpoints
   * - global route overflow, router violations
     - 0, 0
   * - lane_clk / core_clk insertion (slow), skew
     - 193.0 / 97.7 ps, 5.5 / 10.0 ps
   * - cells, cell area
     - 9,417, 1,673.5 um2 (0.635)

Cause
-----

Shift mode failed hold. In shift mode ``scan_clk`` reaches the lane flops through the lane clock mux,
which now stood at the south edge, 65 um from the ``scan_clk`` pin on the north edge, and reaches the
core flops through ``core_clk``. The lane flops were clocked at 244 to 259 ps and the core flops at
95 ps, so the shift constraints' port delays, which count from the mean of all 2,568 flops, came early
for the lane side::

    190.8  190.8   clock network delay (propagated), the mean arrival
     45.3  240.8 ^ input151/Y (BUFx3_ASAP7_75t_R)                lane_rst_n
     10.4  251.2 ^ u_lane_rst_sync.stages[1]$_DFF_PN0_/RESETN
    257.3          clock network delay at the flop
     51.5  316.7   library removal time
                   slack -65.6

No step of the flow timed shift mode, since its constraints define no ``scan_clk``.

Fix
---

``scan_clk`` moved to the south edge beside ``lane_clk``, so both clocks share the path through the
mux. After the tree is built, the layout's constraints take in shift mode (``scan_clk`` on both clock
pins, ``test_mode`` free, the shift port delays added), so repair after the tree sees both modes. A
scripted repair of the routed database then times each mode from the committed constraints in turn,
shift first, and repairs what they miss with incremental routing. Run 2 has these.
