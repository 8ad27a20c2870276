impost_igr placement, run 4
===========================

The top of commit 317d64c, which gave each half of the datapath its own registered copy of the mode and
enable and made the scan ports false in functional mode. Synthesis gave 152,638 cells (37,675 registers,
23,035 um2 of standard cells), and the floorplan came out at 690 um by 218.43 um with the band at 76.08 um.
The partition views were the routed partition's abstract of 07:37, held in a copy
(``build/impost_igr/lane_views``) for the rest of the top's runs.

The flow gained the top's scan and a second corner in this run:

* ``scan_en`` is left free in the layout's constraints (``flow/impost_igr/impost_igr.flow.sdc``), so that
  its net gets a buffer tree and the shift paths get hold repair. The placed net has a tree more than
  twelve levels deep.
* The 37,671 plain flops are swapped for scan flops after the floorplan. After global placement the RTL's
  tied scan outputs and their buffers are removed, the top's flops are stitched by location into chains
  32 to 37 (core_clk, 5,116 to 5,860 flops each) and 38 to 39 (hclk, 2,566 and 2,206), with 1,038
  synchronizer pairs kept together, and each partition's ``scan_out[k]`` is joined to ``scan_out[4i+k]``
  through a port buffer.
* Repairs see the slow and the fast corner, with the memories' one view in both and the partition's
  slow and fast views.

Results
-------

Slack is at the slow corner with ideal clocks, from ``flow/impost_igr/report_place.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - core_clk setup WNS / TNS (failing)
     - -519 ps / -4.341 ns (23)
     - +23 ps / 0 (0)
   * - lane clocks setup WNS
     - -50 ps (lane0_clk)
     - +161 ps (lane7_clk) to +404 ps
   * - hclk setup WNS
     - +190 ps
     - +343 ps
   * - hold WNS, core_clk / hclk / lanes
     - +33 / +8 / +143 ps
     - +29 / +28 / +135 ps
   * - standard cells (flops), area
     - 167,896 (37,662), 24,134 um2
     - 173,496 (37,675), 27,256 um2

The worst core_clk path is a cone of 17 cells in the realignment of each unit, from ``u_realign.rd`` to
``word_valid``, met by 23 ps::

    45.48   45.48 v u_land0.g_unit[0].u_realign.rd[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
    ...     15 gates and buffers
    28.13  882.81 ^ u_land0.g_unit[0].u_realign.word_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    22.80   slack (MET)

This depth is the RTL's (``igr_realign``), and it is the path to watch after the tree and routing. The
per-half copies of the configuration no longer appear among the worst paths.

A first placement with the partition's earlier views (07:21) missed by 59 ps on ``core_rst_n`` into the
partitions' ``core_rst_n`` pins, whose recovery in that view was 192 ps against the 800 ps bound, and by
17 ps on two crossings into core_clk. With the 07:37 views the reset paths have 161 ps to spare.

Note that the scan swap remakes each flop under its name, and the floorplan's written constraints then
drop the three ``set_false_path -hold`` exceptions on the synchronizers' pins (STA-3139). The full
constraints are read again after the clock tree, before any hold repair.

Unchecked
---------

The band's cut was not measured at this placement, and nothing was timed with a tree.
