impost_igr routing, runs 2 to 4
===============================

The top's first layouts from the reduced RTL (commit df70995, 91,832 cells), with the partition's views
of sign-off run 10. Each ran the whole flow to GDS; they differ in the datapath band's height.

Shift-mode clock
----------------

After the tree step, ``scan_clk`` now gets a branch buffer at each of its ten loads (the core and hclk
muxes and the eight partitions' ``scan_clk`` pins), a trunk of repeaters along the partitions' north
edges, and delay buffers until the core and hclk registers and each partition's ``scan_clk`` and
``core_clk`` pins see it together. Each round closes most of the gap::

    scan_clk round 0: core registers 928.4 ps, hclk registers 1074.5 ps, partition leads 312 374 421 417 489 549 595 606
    scan_clk round 4: core registers 1062.4 ps, hclk registers 1074.5 ps, partition leads -2 -6 6 4 9 3 16 -8

Sign-off's shift-mode hold, which missed by 1.53 ns in sign-off run 1, passes at every corner on run 2.

Congestion
----------

The first global routes of the reduced RTL overflowed (13% of the die above what detailed routing can
fill). Two causes were found in the congestion report. The lane strip under the partitions held the hold
buffers of 1,080 lane inputs (up to 209% at (474.2, 2.3) um); partition run 10 moved that delay into the
partition. The halves' logic had gathered at a placement density of 0.55; at 0.40 the share above capacity
fell to 8% at placement and 6% at global route, and detailed routing finished with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - band
     - outline
     - worst band cut at placement
     - router violations
     - setup / hold after repair (flow extraction)
   * - impost_igr_route_2
     - 76.1 um
     - 690 x 218.43 um
     - 81.6% (x = 145.1 um)
     - 0
     - +23.7 / +8.1 ps
   * - impost_igr_route_3
     - 90.1 um
     - 690 x 232.47 um
     - 70.9% (x = 156.1 um)
     - 0
     - +24.5 / +7.5 ps
   * - impost_igr_route_4
     - 94.2 um
     - 690 x 236.52 um
     - 70.9% (x = 210.1 um)
     - 0
     - -56.4 / +3.3 ps

The band's worst cut did not fall below 70.9% from 90 um to 94 um: the halves' logic spreads over the
height it is given, and the wires across the cut grew with the tracks (3,988 to 4,164). The band is set
to 90 um, the least height at which the cut reached that level, and the 0.9 point over the specification's
70% stays an open item. Run 4's setup miss is a placement outcome of the taller band, not repaired.

Unchecked
---------

Runs 3 and 4 were built in scratch folders and read by the flow's own reports only; sign-off read run 2.
