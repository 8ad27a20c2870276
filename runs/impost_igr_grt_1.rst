impost_igr global route, run 1
==============================

Global route of the top on tree 3 of clock tree run 1, with the flow's repair of slew, setup and hold on
global-route parasitics at both corners (``impost_igr_grt``). Signals route on M2 to M7 and clocks on
M4 to M7, with every layer derated by 0.25. Figures are from the stage's own report
(``grt_summary.txt``) and the router's log.

Cause
-----

The first route met setup on core_clk but for 2.3 ps, and missed hold at the fast corner on 18 lane inputs,
by up to 40.4 ps at ``u_lane0/lane_data[19]``. Each lane clock's port buffer had been legalized out of the
strip under its partition, which is fenced for that lane's input buffers, to the channel 28 um away::

    lane0_clk port at 152.448 0.0
      load lane0_clk_buf28829 BUFx6f_ASAP7_75t_L at 180.414 1.62
        -> u_lane0/lane_clk at 130.944 2.304

The detour put 106 ps at the fast corner on the lane clock at the partition's pin, and every input of the
lane had to match it with hold buffers, which global routing then found too short.

Fix
---

The tree step adds each lane clock's port buffer to the fence of its lane (``post_cts.tcl``), so it stays
beside the ``lane_clk`` pin. The clock tree and global route were run again.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - core_clk setup WNS, slow / fast
     - -2.3 ps (1) / +243.7 ps
     - +19.8 / +208.6 ps
   * - core_clk hold WNS, slow / fast
     - +48.1 / +9.9 ps
     - +34.4 / +10.4 ps
   * - lane clocks setup WNS, slow
     - +89.1 ps (lane7_clk)
     - +102.8 ps (lane7_clk)
   * - lane clocks hold WNS, fast
     - -40.4 ps (18 endpoints)
     - +10.0 ps (lane4_clk)
   * - hclk setup / hold WNS
     - +675.8 / +14.5 ps
     - +188.3 / +13.3 ps
   * - slew, capacitance and fanout violations
     - 82
     - 37
   * - hold buffers added by the tree step / at global route
     - 12,480 / 8,596
     - 11,466 / 7,268
   * - gcell edges over the derated capacity
     - 7,110, 4 beyond the free tracks
     - 4,883 (6,042 tracks), all with free tracks
   * - tightest area, share of what detailed routing can fill
     - 138% at (308.9, 0.0) um
     - 139% at (158.5, 1.1) um
   * - cells, cell area
     - 199,593, 29,924 um2
     - 197,449, 29,496 um2

The second route left no gcell edge without free tracks, and 0.9% of the die above what detailed routing
can fill, all of it in the strips under the partitions, where each lane's 135 inputs turn up to the
partition's south edge. Detailed routing was started from it.

Band cut
--------

The band's cut on the second route, by ``flow/impost_igr/band_cut.py`` on the router's guides::

    worst: x 485.44 um, 3506 wires over 4746 tracks (74%); M2 1435/1972 (73%), M4 1320/1585 (83%), M6 751/1189 (63%)
    lanes_0_1: x 179.94 um, 3247 wires over 4746 tracks (68%)
    column: x 209.94 um, 4984 wires over 6644 tracks (75%)

This is over the 70% that the floorplan was sized for (67% in placement run 3). The tree, the scan chains
and about 19,000 hold buffers came after that sizing.

Misses
------

* The band's cut, 74% against 70%.
* 37 slew violations, left to the repair on the routed database.
* Most hold buffers stand at the partitions' lane inputs, where the lane clocks' port delays count from
  the ideal edge and the partition's view checks hold behind its own lane tree (see clock tree run 1).
