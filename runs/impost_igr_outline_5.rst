impost_igr outline, run 5
=========================

The outline chosen after three attempts at about 4:1 within 140,000 um2.

Runs
----

With attempts 2 and 3 in place, two more outlines were placed (``IGR_TOP_OUTLINE``): the widest row the
plan allows, 750 um, at the low end of the aspect, 750 x 202.68 um (c1, 152,010 um2); and the largest height
that both goals allow, 720 x 194.4 um (aspect 3.70, 139,968 um2), with the output band given to the
datapath band (c2, a trial floorplan option since removed).

.. list-table::
   :header-rows: 1

   * - figure
     - 4:1, 721.98 x 192.51 (a4)
     - 720 x 194.4, no output band (c2)
     - 750 x 202.68 (c1)
     - frozen, 690 x 232.47 (b2)
   * - aspect, area
     - 3.75, 138,990 um2
     - 3.70, 139,968 um2
     - 3.70, 152,010 um2
     - 2.97, 160,404 um2
   * - band height
     - 46.1 um
     - 54.0 um
     - 56.3 um
     - 85.8 um
   * - band's worst cut
     - 97.4%
     - 95.7% (writer to bank 1,170)
     - 87.9% (3,088 wires, x = 528.6 um)
     - 69.4%
   * - global route
     - 23% over, peak 389%, unlikely to close
     - 21% over, peak 162%, unlikely to close
     - 14% over, peak 145% at a bank channel, most such dies close
     - no crowded area reported
   * - placed core_clk setup WNS (endpoints)
     - -41.0 ps (49)
     - -329 ps (44)
     - -37.0 ps (21)
     - -23.0 ps (4)

Choice
------

No outline within both goals placed with a band the router can fill: the band's demand at its worst cut,
2,800 to 3,200 wires, is set by the halves' 512-bit words (four realigned words, four bank write words and
the bank read chain per half) and the lane buses, whichever side of the cut the writer settles on, and a
height of 46 to 54 um gives 2,880 to 3,370 tracks. The widest row at the low end of the aspect, 750 um by
the width over 3.7, was taken forward to routing: it meets the aspect goal, misses the area goal by 8.5%,
and its global route reads as closable. Run impost_igr_outline_6 routes it.
