impost_igr outline, run 4
=========================

Attempt 3 at 4:1: the counter read chained along the partition row, with attempt 2.

Cause and change
----------------

Counters and status into hclk were 326 wires at routing run 8's worst cut and 281 in run 1: each lane's
five 32-bit Gray buses, after their synchronizers, ran to one central select by lane and field. The counter
read now picks by field next to each lane and joins the lanes in a kept chain along the partition row, lane
0 first (``chain_first``, ``chain_second`` in ``rtl/igr_count_read.sv``). The placement hook holds each
lane's synchronizer second stages and its chain link, 224 cells a lane, in the band's lowest 4 um over the
lane, so one 64-bit word per lane runs along the row. ``tests/rtl_equiv/run.sh 85a7810 igr_count_read``
proves the unit equal (11,688 points proven, 0 unproven) and fails on a copy with one field swapped. The
runs are a4 (4:1) and b2 (the frozen outline), both with attempt 2.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2, 4:1 (a2)
     - with the counter chain, 4:1 (a4)
     - attempt 2, frozen (b1)
     - with the counter chain, frozen (b2)
   * - band's worst cut
     - 108.0%
     - 97.4% (2,804 wires, x = 141.6 um)
     - 77.1%
     - 69.4% (3,717 wires, x = 145.6 um)
   * - counters into hclk at that cut
     - 256
     - 179
     - not triaged
     - 93
   * - whole column
     - 103.0%
     - 98.2%
     - 75.2%
     - 71.8%
   * - global route
     - 26% over, peak 418%
     - 23% over, peak 389% in the strip under lane 0
     - no crowded area reported
     - no crowded area reported
   * - placed core_clk setup WNS (endpoints)
     - -54.0 ps (20)
     - -41.0 ps (49)
     - -29.0 ps (5)
     - -23.0 ps (4)

At 4:1 the cut moved west (x = 141.6 um), where the writer to bank words, 982 wires (35%), now lead: the
writer's registers settle at x 52 to 141 um and write banks 1 to 3 east of them. Holding them in their
channels instead (run 2, a5) moved the same load to the realigners' words. With both changes the frozen
outline's band meets the specification's 70% for the first time. The change is kept.
