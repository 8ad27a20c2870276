impost_igr routing, run 1
=========================

Detailed routing, repair on the extracted database and the final files of the top, from commit 317d64c
with the flow of clock tree run 1 and global route run 1. The layout is the one in
``build/impost_igr/final``, with the partition's views and GDS of 07:37 from the copy in
``build/impost_igr/lane_views``. Three faults were found on the way, each mended in the flow and the
stages after it run again.

Pins on the supply straps
-------------------------

The first detailed route ended with 85 violations, all of them M5 spacing between a pin and a supply
strap at the north and south edges::

    violation type: Metal Spacing
        srcs: net:out0_data[3] net:VSS
        bbox = (11.1600, 218.1820) - (11.1840, 218.2380) on Layer M5

The M5 straps of the core grid run to the die edge, and the pin placement had put 85 of the 1,600 M5 pins
on tracks over a strap pair or beside it. The strap geometry moved to ``flow/impost_igr/straps.tcl``,
which the grid and the pin placement both read, and the pin placement now takes every M5 track over a
strap pair or within 0.1 um of it out of use. The floorplan and every later stage were run again, and the
detailed route ended with no violation.

A register file clocked 245 ps early
------------------------------------

The flat clock report on that layout (``scripts/clock_report.py``, final netlists and SPEF of both
levels) gave core_clk 531.7 ps of insertion but 245.0 ps of spread at the slow corner, because one
register file was clocked at 286.6 ps::

    clock core_clk 34637 286.620 u_align1.u_deskew.u_regfile0.u_rf2/rclk 531.670 u_align1.u_reorder.blocks[84]$_DFF_P_/CLK

The tree step had taken the buffer that feeds the partition's ``core_clk`` pin below that register file
for the nearest leaf of the register tree, and hung the memory on the net above it, a level-4 net of the
tree. The partitions' pins lead the registers by their own tree, so the search for leaves now skips
blocks. The registers alone spread over 71.5 ps (460.2 ps to 531.7 ps) on that layout. An attempt to
pick the memory's feed by arrival instead, in the same round, put memories both earlier and later and
was dropped.

Slew after hold repair
----------------------

The repair on the routed database mends slew first and hold after, and the hold buffers left two nets
over their slew limit on extraction (``u_lane0/lane_data[64]`` at 352.5 ps against 319.9 ps). The repair
now runs twice, the second time on the first one's extraction, and a round that meets timing mends slew
only, since each hold repair also pads ends that meet hold narrowly.

Results
-------

Timing is the flow's, extracted, with the partitions by their Liberty views.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed, extracted
     - after repair, extracted
   * - core_clk setup WNS, slow / fast
     - +19.8 / +223.6 ps (after the tree)
     - +43.5 / +266.0 ps
     - +42.6 / +251.7 ps
   * - core_clk hold WNS, slow / fast
     - +44.9 / +11.0 ps (after the tree)
     - +49.5 / +11.2 ps
     - +58.9 / +20.4 ps
   * - lane clocks setup WNS, slow
     -
     - +117.3 ps
     - +111.9 ps (lane0_clk)
   * - lane clocks hold WNS, fast
     -
     - +11.5 ps
     - +9.3 ps (lane2_clk)
   * - hclk setup / hold WNS
     -
     - +567.1 / +11.9 ps
     - +567.0 / +12.0 ps
   * - worst hold of any group
     -
     - -2.4 ps
     - +9.3 ps
   * - slew, capacitance and fanout violations
     -
     - 12
     - 0
   * - router violations
     -
     - 0
     - 0
   * - cells, cell area
     -
     - 201,216, 29,853 um2
     - 207,830, 30,337 um2

Global route left every gcell edge with free tracks (4,182 edges over the derated capacity by 5,262
tracks), and 1.0% of the die above what detailed routing can fill, all in the strips under the
partitions. The first repair added 44 buffers for slew and 6,540 hold buffers, nearly all of them
padding ends that already met hold, and the second 9 buffers for slew.

``build/impost_igr/final`` holds the DEF, the GDS with the partitions merged (the memories have no
layout), the netlist and the SPEF of the flow's extraction.

Unchecked
---------

The flow's repair timed the shift paths in functional mode with ``scan_en`` free, not in the shift
mode's constraints. The band's cut was not measured on this route.
