impost_igr placement, run 1
===========================

The first placements of the top, made to size the datapath band. The netlist was synthesized from the
working tree before commit 11fe2d1 (148,189 cells, 22,715 um2 of standard cells) against a stand-in
constraint file with the four clocks and the lane and stream port delays only, since the functional
constraints did not exist yet. The partitions were the abstract of the partition's run 4
(42.984 um by 63.99 um). Each placement went through detailed placement at the slow corner and then
through global route, whose guides gave the band's cut.

Cause
-----

At the outline of the floorplan's first sizing (690 um by 159 um, band 20.2 um) global route found
35% of the die over capacity, up to 524% over the partitions, where the top has M7 alone, and the
band's cut was 125% of its tracks. The netlist has 4.6 times the 32,000 cells of the top's estimate,
for which the 20 um band was sized, and the placer spread the surplus into the empty ends of the
block, so that datapath wires crossed the lane columns to reach it::

    [WARNING GRT-9012] 35% of the die asks for more than detailed routing can fill, up to 524% near (155.0, 63.8) um.
    worst: x 143.54 um, 1571 wires over 1261 tracks (125%)

Fix
---

Two steering measures joined the fences that hold each lane's input buffers in the strip under its
partition: an exclusive fence for the 160 first synchronizer flops of each partition's
Gray buses in the rows between the partition and its register files, and a 30% density limit over both
ends below the band during global placement. The band was then grown in steps.

.. list-table::
   :header-rows: 1

   * - band
     - outline
     - steering
     - worst band cut
     - lanes 0 and 1
     - worst column
     - global route
     - core_clk TNS (failing)
   * - 20.2 um
     - 690 x 159.0
     - strip fences
     - 125%
     - 92%
     - 158%
     - 35% of the die over, up to 524%
     - -0.096 ns (8)
   * - 36.1 um
     - 690 x 175.0
     - strip fences
     - 106%
     - 88%
     - 118%
     - 18% over, up to 455%
     - -8.836 ns (396)
   * - 36.1 um
     - 690 x 178.2
     - fences and end limit
     - 101%
     - 86%
     - 111%
     - 19% over, up to 150%
     - -0.141 ns (23)
   * - 48.0 um
     - 690 x 190.1
     - fences and end limit
     - 90%
     - 74%
     - 94%
     - 8% over, up to 137%
     - 0 (0)
   * - 60.2 um
     - 690 x 202.2
     - fences and end limit
     - 80%
     - 67%
     - 83%
     - no gcell edge without free tracks
     - -0.020 ns (1)

The end limit mattered most for timing (from -8.8 ns to -0.14 ns at the same band), and the band's
height for routing. About 4,650 wires cross every column over lanes 0 and 1 at any band height, so
only more tracks lower the share.

Decision
--------

The band grows until its cut is under 70%. Run 2 repeats the last steps with the functional
constraints.

Unchecked
---------

The constraints were a stand-in, so the slacks above are not the design's. The worst slack of each
clock in this run's reports came from one path group only, which the report script no longer does;
only the totals and counts are quoted. Clocks were ideal, and nothing was detail-routed.
