impost_igr routing, run 1
=========================

Detailed routing, repair on the extracted database and the final files of the top, from commit 317d64c
with the flow of clock tree run 1 and global route run 1. The layout is the one in
``build/impost_igr/final``, with the partition's views and GDS of 07:37 from the copy in
``build/impost_igr/lane_views``.

Cause
-----

The first detailed route ended with 85 violations, all of them M5 spacing between a pin and a supply
strap at the north and south edges::

    violation type: Metal Spacing
        srcs: net:out0_data[3] net:VSS
        bbox = (11.1600, 218.1820) - (11.1840, 218.2380) on Layer M5

The M5 straps of the core grid run to the die edge, and the pin placement had put 85 of the 1,600 M5 pins
on tracks over a strap pair or beside it, where the strap ends short of the pin and breaks the
end-of-line rule.

Fix
---

The strap geometry moved to ``flow/impost_igr/straps.tcl``, which the grid and the pin placement both read.
The pin placement takes every M5 track over a strap pair or within 0.1 um of it out of use, so a pin that
wanted such a track moves to the next free one. The floorplan and every later stage were run again. The
second detailed route ended with no violation in 19 passes.

Repair on the routed database
-----------------------------

The routed database was extracted and timed at both corners with the layout's constraints
(``flow/impost_igr/eco.tcl``). Timing was met, but 20 nets broke their slew limit, so the repair ran:
56 buffers and 67 resized cells for slew, and 6,547 hold buffers, which the repair added on its own to
ends that met hold by less than its allowance for coupling. Incremental routing then left no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
     - after repair, extracted
   * - core_clk setup WNS, slow / fast
     - -3.8 ps (1) / +230.2 ps
     - +47.2 / +253.6 ps
     - +47.2 / +253.8 ps
   * - core_clk hold WNS, slow / fast
     - +17.4 / +14.4 ps
     - +41.3 / +4.3 ps
     - +52.1 / +4.2 ps
   * - lane clocks setup WNS, slow
     - +167.5 ps
     - +122.1 ps
     - +134.6 ps
   * - lane clocks hold WNS, fast
     - +11.6 ps
     - +11.5 ps
     - +11.5 ps
   * - hclk setup / hold WNS
     - +709.8 / +18.1 ps
     - +731.3 / +19.3 ps
     - +731.4 / +14.5 ps
   * - slew, capacitance and fanout violations
     - 48
     - 20
     - 0
   * - router violations
     -
     - 0
     - 0
   * - cells, cell area
     - 200,201, 29,986 um2
     - 200,201, 29,986 um2
     - 206,804, 30,470 um2

Global route left every gcell edge with free tracks (6,002 edges over the derated capacity by 6,872
tracks) and 1.0% of the die above what detailed routing can fill, all in the strips under the
partitions. The worst core_clk path after repair is still the realignment cone of placement run 4.

Results
-------

``build/impost_igr/final`` holds the DEF, the GDS with the partitions merged (the memories have no
layout), the netlist and the SPEF of the flow's extraction. The flat clock figures and the sign-off
verdict are in sign-off run 1.

Unchecked
---------

The figures above are the flow's own, with the partitions by their Liberty views. The flow's repair
timed the shift paths in functional mode with ``scan_en`` free, not in the shift mode's constraints.
