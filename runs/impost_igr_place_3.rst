impost_igr placement, run 3
===========================

The top of commit 90b888b (complete RTL and the functional constraints with input delays on each
mode's idle clock ports), synthesized to 151,629 cells (22,974 um2 of standard cells) and placed at the
slow corner on the floorplan of run 2: outline 690 um by 218.16 um, band 76 um, two M9 pairs in each
gap of the M7 reservation and 114 nm cut pitch on every via array above M6. The partitions are the
routed partition's abstract, built from the working tree after commit be1360c (43.038 um by 63.99 um).
The layout picture of the floorplan document comes from this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - stage reached
     - detailed placement (``3_place.odb``), then global route for the cut
   * - core_clk setup WNS / TNS (failing)
     - -519 ps / -4.341 ns (23)
   * - lane clocks setup WNS
     - -50 ps (lane0_clk, 1 endpoint), +56 ps to +129 ps for the others
   * - hclk setup WNS
     - +190 ps
   * - hold WNS, register and memory inputs
     - +8 ps (hclk), +33 ps (core_clk, at a SRAM's ``wd_in``), +143 ps (lane clocks)
   * - hold WNS, clock gating checks
     - -1,849 ps (hclk), -349 ps (core_clk)
   * - standard cells (flops), area
     - 167,896 (37,662), 24,134 um2, 26% of the rows
   * - band cut, worst / lanes 0 and 1 / column
     - 67% / 63% / 67%
   * - global route
     - 521 gcell edges over the adjusted capacity, all with free tracks
   * - static drop, cells / memories / partitions
     - VDD 3.8 / 4.5 / 12.3 mV, VSS 7.2 / 9.4 / 24.0 mV

The partition's views were rebuilt after this run. Timed again on the new slow view, without a new
placement, core_clk read -468 ps / -3.776 ns (23), lane0_clk -26 ps and hclk +238 ps, and the two clock
gating holds did not change.

Paths
-----

Sixteen of the 23 failing setup endpoints are lane scan inputs. The ports stand on the east edge, up to
460 um from their partition, and are timed in functional mode. The routed partition's model now carries
339 ps of internal clock insertion, which ideal clocks count against the path and a balanced tree
gives back::

    450.00  450.00 v input external delay
      4.51  454.51 v scan_in[2] (in)
    ...     12 repeaters
      2.55 1026.20 v u_lane0/scan_in[2] (igr_lane)
   -339.07  660.93   clock network delay (ideal)
   -123.79  507.14   library setup time
   -519.05   slack (VIOLATED)

Six more start at ``u_core_cfg.active_mode``, which fans out to the writers, the reorder stages and
the deskew of both halves. The last is a clock gating check at a clock mux. The two failing hold
checks are clock gating checks at the clock muxes, with ``scan_clk``'s new functional-mode input delay
as their data::

    Startpoint: scan_clk (input port clocked by core_clk)
    Endpoint: _200766_ (rising clock gating-check end-point clocked by hclk)
    -1848.58   slack (VIOLATED)

Misses
------

* Setup at core_clk, until the tree balances the partitions' insertion and the lane scan inputs have a
  shorter way or a budget of their own.
* The clock gating checks that the functional constraints now create at the clock muxes, which belong
  to the constraints rather than to the layout.
* The static drop at the partitions' nodes (3.8% on VSS) under an assumed 15 mW a partition, which the
  analysis attaches at one node near each partition's centre.
* 167,896 standard cells against the specification's ceiling of 64,000.

Unchecked
---------

Clocks were ideal, nothing was detail-routed, the shift mode was not timed, scan flops are not swapped
in at the top and its chains are not stitched, and no sign-off run was made on this layout.
