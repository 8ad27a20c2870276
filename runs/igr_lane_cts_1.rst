igr_lane clock tree, run 1
==========================

The first clock trees of the partition, built on the placement of run 4 (commit 9883129) at the slow
and fast corners, with the tree builder's skew limit at 25 ps and timing repaired after the functional
constraints were read again against the built tree. Nothing was routed. The insertion figures are the
late arrivals (5% derate) at the flops' clock pins from the partition's clock pins, at the slow corner.

Cause
-----

The lane tree reached its latest flop at 311 ps (247 ps at the earliest with the early derate), which
leaves the top 39 ps of the 350 ps allowed from its lane pin. The clock path showed where it went::

    23.8    23.8 ^ lane_clk (in)                              14.0 fF on the port
    61.4    85.1 ^ clkbuf_leaf_0_lane_clk/Y (BUFx5_ASAP7_75t_R)
    55.1   140.2 ^ _07825_/Y (OA222x2_ASAP7_75t_SL)           the lane clock mux
    62.6   202.8 ^ clkbuf_0__02596_/Y (BUFx24_ASAP7_75t_R)
    53.7   256.6 ^ clkbuf_3_4__f__02596_/Y (BUFx16f_ASAP7_75t_R)
    52.5   309.0 ^ clkbuf_leaf_63__02596_/Y (BUFx10_ASAP7_75t_R)

Global placement had drawn the clock mux to (2.2, 62.9) um, the north-west corner beside the
``scan_clk`` and ``test_mode`` pins, while ``lane_clk`` enters at the middle of the south edge. The
lane clock ran 80 um up the die to the mux and 35 um back to the root, and the builder put two
buffers on the port net, because the mux's consensus term takes ``lane_clk`` on two pins.

Fix
---

A hook before the tree moves the mux, found as the one cell on the ``lane_clk`` net, to the
``lane_clk`` pin, and one LVT buffer at the port replaces the builder's two. The tree is built of LVT
buffers. Each step was timed on the same placement with the repaired tree:

.. list-table::
   :header-rows: 1

   * - tree
     - lane_clk insertion, latest flop
     - core_clk insertion, latest flop
   * - mux where placed, RVT buffers
     - 311 ps
     - 167 ps
   * - mux at the lane_clk pin, RVT buffers
     - 224 ps
     - 167 ps
   * - the same with a port buffer
     - 247 ps
     - 140 ps
   * - the same with LVT buffers
     - 202 ps
     - 94 ps

The LVT tree holds some 130 buffers, so the leakage it adds is small against the block's. Skew among
the late arrivals stayed under 6 ps in every case. The two middle rows and the last were timed in
scratch sessions without repair. The stage with the LVT tree then gave +93.5 ps (lane_clk) and
+89.6 ps (core_clk) of setup after repair, against +75.7 ps in the first tree, and +12 ps of hold at
the fast corner.
