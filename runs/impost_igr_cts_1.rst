impost_igr clock tree, run 1
============================

The first clock trees of the top, built on the placement of run 4 (commit 317d64c). The tree stage
(``flow/impost_igr/pre_cts.tcl`` and ``post_cts.tcl``) moves each test mux (``u_core_clk_mux``,
``u_hclk_mux``) beside its clock pin, takes the 64 clock pins of the memories off the net before the tree
is built and hangs them on the register tree after it, puts a buffer at each clock port and at
``test_mode``, reads the layout's constraints again so that port budgets follow the tree, and then
repairs slew, setup and hold at both corners. The tree is built of LVT buffers from BUFx12 up, with clock
wires estimated on M5.

Insertion below is the latest rising arrival at the slow corner without derates, on placement
parasitics, from the ``core_clk`` pin. A partition's flops are reached at its pin's arrival plus its own
core tree, which its slow view gives as 167 ps to 181 ps over the input slews that occur here.

Causes and fixes
----------------

The first tree was built against the partition's views of 07:21, whose core tree was 346 ps. The builder
balances the top's registers against the insertion that a block's model states, so it delayed the top's
registers to match: they were reached at 545 ps on average and up to 735 ps. The partition's views of
07:37, from its routed run with a 167 ps core tree, were then taken (see placement run 4).

In the second tree, clusters were cut to 32 sinks and 30 um, and the top's registers came to 451 ps on
average. Three per cent of them still came late, up to 587 ps. All sat behind tree nets that carried
memory clock pins as well as leaf buffers::

    19  181.7  125.4   39.0 1378.4 ^ clkbuf_9_24__f__049696_/Y (BUFx24_ASAP7_75t_L)
    32   17.3   39.0  172.0 1550.4 ^ clkbuf_leaf_957__049696_/Y (BUFx12_ASAP7_75t_L)

Each memory clock pin loads 25 fF, and the six pins of a lane's three register files had joined one
such net. In the third tree each memory has a BUFx12f of its own, fed from the net above its nearest
leaf buffer, so it still runs one stage ahead of the registers that drive it, and no tree net carries a
memory pin.

.. list-table::
   :header-rows: 1

   * - figure
     - tree 1
     - tree 2
     - tree 3
   * - top registers, earliest / median / latest
     - 500 / 546 / 735 ps
     - 448 / 451 / 587 ps
     - 447 / 454 / 472 ps
   * - partition core_clk pins
     - 227 to 253 ps
     - 271 to 283 ps
     - 271 to 283 ps
   * - partition registers (pin plus own tree)
     - about 575 to 600 ps
     - about 438 to 464 ps
     - about 438 to 464 ps
   * - memory clock pins
     - on leaf inputs
     - 423 to 435 ps
     - 410 to 435 ps
   * - hold buffers added
     - 29,762
     - 22,090
     - 12,480
   * - setup WNS core_clk, slow
     - +11.5 ps
     - not read
     - +20.5 ps
   * - hold WNS core_clk, fast
     - -4.4 ps
     - not read
     - +11.9 ps

Tree 3 is the one carried on. Its flops, those of the partitions included, lie within about 34 ps of each
other at 438 ps to 472 ps, against the limits of 600 ps and 100 ps. With the constraints' derates the
tree step's own report gives 359.6 ps (a memory, fast corner, early) to 495.0 ps (slow, late).

Results of tree 3
-----------------

From the tree step's report (``cts_summary.txt``), with the constraints as committed and ``scan_en``
free:

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS slow / fast
     - hold WNS slow / fast
   * - core_clk
     - +20.5 / +225.8 ps
     - +44.6 / +11.9 ps
   * - lane0_clk to lane7_clk
     - +390.1 ps and more / +572.2 ps and more
     - +72.5 / +10.0 ps
   * - hclk
     - +422.9 / +1,422.4 ps
     - +47.6 / +16.1 ps

No endpoint fails, and no slew, capacitance or fanout limit is broken. The top has 187,759 cells
(28,727 um2).

Hold
----

Most of the hold buffers stand at the partitions' ``lane_data`` and ``lane_valid`` pins. The lane clocks
have no register at the top, so their port delays count from the ideal clock edge, while the partition's
view checks hold behind its own lane tree. Each of those pins needs about 100 ps of delay at the fast
corner, which the constraints, not the layout, decide.

The tree in the final layout was built again with the same settings after two faults that routing run 1
records: the pins moved off the M5 straps, and the search for a memory's leaf buffer skips the partitions'
pins. Its flat figures are in the floorplan document.

Unchecked
---------

The figures are estimates on placement parasitics with the partition's views, not flat timing on
extracted wires, which the routed run gives.
