Top-level floorplan
===================

The top, ``impost_igr``, is a block of 690 um by 232.47 um on ASAP7. Its width is set by the row of sixteen ``fakeram7_64x256`` macros along the north edge. The eight ``igr_lane`` partitions stand along the south edge in lane order, each with its three ``fakeregfile_32x46`` macros directly north of it, and the top's datapath fills the band between the register files and the SRAM row. Data flows from the lane pins on the south edge northwards through the partitions, the register files and the band into the banks, and leaves by the stream pins on the north edge.

Every position below is derived by ``flow/impost_igr/floorplan.py`` from the partition's abstract, the memories' LEF views and the synthesized netlist's cell area, and is placed by query in the floorplan hooks. Instances are found by master and hierarchical name, never from a list.

.. figure:: impost_igr_placed.png
   :width: 100%

   The top after detailed placement in routing run 10. The SRAM pairs are along the north edge and the partitions (blue) along the south edge with their register files above them. Standard cells are grey, and the reserved M7 stripes dark red.

Outline
-------

The requirements fix a rectangle about four times as wide as it is tall, and the specification's goals are an aspect of 3.7 to 4.3 and at most 140,000 um2. From south to north the block stacks the strip for the lane input buffers, the partitions, the rows for the Gray synchronizers, the register file row, the datapath band, the SRAM row and the output band. Everything but the band has a fixed height, 146.6 um in all, so the outline sets the band. The outline is the one frozen with the RTL, which misses both goals.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - width
     - 690.0 um
     - 8 bank pairs of 84 um (two macros of 33.25 um, a 17 um channel and a 0.5 um gap) and two end margins of 9 um
   * - height
     - 232.47 um
     - frozen with the RTL
   * - aspect, area
     - 2.97, 160,404 um2
     - against 3.7 to 4.3 and 140,000 um2
   * - fixed heights
     - 93.65 um and 53.02 um
     - strip 2.30 um, partition 69.12 um, Gray rows 5.42 um and register files 16.80 um below the band; SRAM row 46.80 um and output band 6.21 um above it
   * - datapath band
     - 85.82 um
     - what remains, 4,135 horizontal tracks on M2, M4 and M6 after the router's derate
   * - standard-cell rows
     - 99,371 um2
     - die less the partitions, memories and their halos; the synthesized cells fill 16%

Within both goals the height is at most 194.5 um (at 719.7 x 194.5 um), which leaves a band of at most about 48 um with the output band, or 54 um without it. The band's demand was measured at global route for every outline tried, after the cut triage and with the two changes described under the datapath band (runs impost_igr_outline_1 to 6).

.. list-table::
   :header-rows: 1

   * - outline
     - aspect, area
     - band
     - worst band cut at placement
     - result
   * - 721.98 x 192.51 um
     - 3.75, 138,990 um2
     - 46.1 um
     - 97.4%
     - global route 23% over what detailed routing fills, peak 389% in the strip under lane 0
   * - 720 x 194.4 um, no output band
     - 3.70, 139,968 um2
     - 54.0 um
     - 95.7%
     - global route 21% over, placed core_clk -329 ps
   * - 750 x 202.5 um
     - 3.70, 151,875 um2
     - 56.1 um
     - 87.4% to 90.3%
     - detailed routing did not converge (18,626 violations after five optimization passes, against 1,197 in routing run 8; 17,368 after three in a second run, stopped in the fourth), global route core_clk -108 ps
   * - 690 x 232.47 um (frozen)
     - 2.97, 160,404 um2
     - 85.8 um
     - 70.4%
     - routed (routing run 10)

The demand at the worst cut of the 4:1 outlines, 2,800 to 3,200 wires, is set by each half's 512-bit words (four realigned words, four bank write words and the bank read chain) and the lane buses, whichever side of the cut the writer settles on, and 46 to 56 um of band give 2,880 to 3,500 tracks. The block keeps the frozen outline, and the area and aspect goals are open items.

Partitions
----------

Each partition is sized for the specification's 58% placed utilization (cells and taps over the core, before fill) at 1.5:1. Its floorplan script takes the scan netlist's cell area (1,537 um2), allows for the taps, clock trees and repair and hold buffers that layout adds (a growth of 1.165, measured on igr_lane_signoff_16), and divides by 0.58, which gives a core of 45.414 x 68.04 um and a die of 46.494 x 69.12 um. The partition was placed at 57.8% (igr_lane_signoff_17).

The partitions are placed in R0 from west to east in lane order, ``u_lane0`` first, on a pitch of the partition width plus at most 12 um, rounded down to the 48 nm M5 track so that the partition's pins land on the top's tracks. The pitch is 58.464 um, the channels are 11.97 um wide and the eight partitions span 455.7 um, centred, which leaves 117.1 um at each end for the register and test logic.

The partitions sit 2.304 um above the south edge. The strip below holds eight rows (2.16 um), rounded up to a multiple of 0.192 um so that the partitions' M4 and M6 shapes stay on the top's tracks. Each lane's input buffers are fenced into the strip under its own partition, and nothing else is placed there.

A partition routes on M1 to M6 and has its supply pins on M6. The top crosses it on M7 only, which runs vertically, so no horizontal route of the top passes over a partition.

Register files
--------------

Each lane's three register files are placed in R0 directly north of its partition, with their pins on the west edge. The three macros of 6.08 um and three pin channels of 9.418 um share the partition's width, so every register file has its own channel to the west for the deskew logic and the hold buffers at its inputs.

Between a partition and its register files lie 20 rows (5.42 um) that hold the first synchronizer flops of the partition's five Gray counter buses, 160 flops in an exclusive region the width of the partition. The rows are sized for 25% utilization plus the two row halos and a row for taps, because the placer refused a region sized for 50% (183% by its own count). The flops are found by connectivity, as the sequential loads of the partition's ``cnt_*`` output pins.

SRAM row and bank channels
--------------------------

Bank ``b`` is macros ``2b`` and ``2b+1`` (``u_land<h>.g_bank[j].u_bank.u_ram0`` and ``u_ram1``, ``b = 4h + j``). The pair faces a shared channel: ``u_ram0`` is mirrored (MY) so that its pins face east, and ``u_ram1`` stays in R0 with its pins facing west. The banks of half 0 take the west half of the row and those of half 1 the east half. ``place_macro`` snaps each copy to the track grid, so neighbouring pairs are kept 0.5 um apart back to back.

A channel holds its bank's registers and the buffers at the macros' inputs.

.. list-table::
   :header-rows: 1

   * - content
     - area
   * - write data, write and read address registers (528 flops of 0.2916 um2)
     - 154.0 um2
   * - write select, two levels over 512 bits (0.131 um2 a bit)
     - 134.1 um2
   * - two hold buffers at each of the 2 x 265 macro inputs (0.0875 um2)
     - 92.8 um2
   * - total
     - 380.9 um2

At 45% utilization, since the 523 pins on one 46.8 um edge take half the channel's lower metal for their escapes, this needs 16.7 um over the macro height and its halos, rounded up to 17 um.

Datapath band
-------------

The band runs from the top of the register file row (93.648 um) to the SRAM row (179.472 um). The reorder, descramble, decode, tracking, realign and writer logic of half 0 belongs over lanes 0 to 3 and that of half 1 over lanes 4 to 7. No region holds it there, so the placer finds that order from the connections. The ends below the band are kept for the register and test logic by placement blockages of 30% maximum density, which are removed after global placement.

The band's horizontal cut is the number of wires on M2, M4 and M6 that cross a vertical line within the band, found from the router's guides at global route by ``flow/impost_igr/band_cut.py``, over the number of tracks of those layers in the band. The limit is 70%. The column figure counts every horizontal wire across the line over the whole height, against every horizontal track that the top has there (M6 alone over a memory, none over a partition). ``flow/impost_igr/cut_triage.py`` groups the nets across a cut by the units that they join.

The plan counted about 1,580 wires across the band over lanes 0 and 1 (reorder 552, writer 1,024). Routing run 8 had 4,525 at its worst cut, and the triage (run impost_igr_cut_triage_1) found the rest in the banks' read words running down into the band (894), the decoders' outputs into the tracking units (620), the counter buses into hclk (326), scan (287) and the descramblers' seeds (174). Two changes cut that demand at its source.

* Each stream forms its bank select in two kept partial words, banks 0 and 1 and banks 2 and 3, whose cells are held in the channels of banks 1 and 2. A bank's read word reaches its neighbour over the SRAM row, and one word a side reaches the half's centre (run impost_igr_outline_3).
* The counter read picks a lane's counter by field next to that lane and chains the lanes along the partition row. Each lane's synchronizer second stages and chain link are held in the band's lowest 4 um over the lane (run impost_igr_outline_4).

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - band
     - worst band cut
     - worst column
   * - impost_igr_place_3 to impost_igr_route_8
     - 690 x 232.47 um
     - 76.1 to 94.2 um
     - 67% to 80.5%
     - 67% to 86.3%
   * - impost_igr_outline_1 (as frozen, on the new partition)
     - 690 x 232.47 um
     - 85.8 um
     - 81.5%
     - 82.3%
   * - impost_igr_outline_1 (4:1)
     - 721.98 x 192.51 um
     - 46.1 um
     - 112.4%
     - 117.4%
   * - impost_igr_outline_4 (both changes)
     - 721.98 x 192.51 um
     - 46.1 um
     - 97.4%
     - 98.2%
   * - impost_igr_outline_4 (both changes)
     - 690 x 232.47 um
     - 85.8 um
     - 69.4%
     - 71.8%
   * - impost_igr_outline_5 (both changes)
     - 750 x 202.68 um
     - 56.3 um
     - 87.9%
     - 84.7%
   * - routing run 10 (both changes, hold repairs at their cause)
     - 690 x 232.47 um
     - 85.8 um
     - 70.4%
     - 71.4%

At the frozen outline the two changes bring the worst cut from 81.5% to 70.4% of the tracks (routing run 10, x = 145.1 um, 3,770 wires), led by the reorder's words into the descramblers and decoders (739) and the bank write words (632). With the RTL of sign-off run 14, which mends six faults of the function, the worst cut is 74.0% of the tracks at x = 201.35 um (3,950 wires), led by the writer's words into the banks (681), the reorder's words into the descramblers and decoders (654) and the decoders' blocks into tracking and realign (584), as the cut triage of that build counts them. The band's cut against the specification's 70% is an open item.

Output band
-----------

The stream registers, the output queues and the output port buffers of both halves may use 6.21 um (23 rows) along the north edge, above the SRAM row. Their 3,150 registers, the bank read select and the port buffers come to 1,413 um2, sized at 50% utilization over the width plus a 2 um halo. Their wires to the banks run on M5 and M6 over the macros, which block M1 to M4 only.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span
   * - ``lane<i>_*``
     - south
     - M5
     - under partition ``i``, each pin on the track nearest the partition pin that it feeds
   * - ``out0_data``
     - north
     - M5
     - 9 um to 341 um, bit 0 westmost, around the control window
   * - other ``out0_*``
     - north
     - M5
     - 171 um to 179 um
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 344 um to 346 um
   * - ``out1_data``
     - north
     - M5
     - 349 um to 681 um, around the control window
   * - other ``out1_*``
     - north
     - M5
     - 511 um to 519 um
   * - ``h*`` (AHB-Lite)
     - west
     - M4
     - 6.3 um to 93.6 um
   * - ``scan_*``, ``test_mode``
     - east
     - M4
     - 6.3 um to 93.6 um

Pins are 24 nm wide and 192 nm deep, one to a track on the 48 nm M4 and M5 grids. Every port must match a group, and the floorplan stops on one that does not.

Routing layers
--------------

Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9 carry the supply alone. The global router derates M2 to M7 by 0.25.

A third of the M7 tracks is kept free over the whole block for routes of the integration. The reservation is 30 vertical routing blockages, one for about every 23 um of width, each 120 tracks (7.68 um) wide, every 359 tracks (22.976 um), centred on the block's 10,782 M7 tracks. This holds 3,600 tracks, 33.4% of them. Stripe ``n`` (``n`` = 0 to 29) runs over the full height from x = 7.984 + 22.976 n um to x = 15.664 + 22.976 n um.

.. list-table::
   :header-rows: 1

   * - stripes
     - x (um)
   * - 0 to 4
     - 7.984-15.664, 30.960-38.640, 53.936-61.616, 76.912-84.592, 99.888-107.568
   * - 5 to 9
     - 122.864-130.544, 145.840-153.520, 168.816-176.496, 191.792-199.472, 214.768-222.448
   * - 10 to 14
     - 237.744-245.424, 260.720-268.400, 283.696-291.376, 306.672-314.352, 329.648-337.328
   * - 15 to 19
     - 352.624-360.304, 375.600-383.280, 398.576-406.256, 421.552-429.232, 444.528-452.208
   * - 20 to 24
     - 467.504-475.184, 490.480-498.160, 513.456-521.136, 536.432-544.112, 559.408-567.088
   * - 25 to 29
     - 582.384-590.064, 605.360-613.040, 628.336-636.016, 651.312-658.992, 674.288-681.968

Power grid
----------

The grid is written by ``flow/impost_igr/pdn.tcl``. The supply enters the block on its M9 straps, which are its pins.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, spacing
     - pitch, offset
   * - M1, M2
     - rails along the rows
     - 18 nm
     - 0.54 um
   * - M5
     - vertical VDD/VSS pairs
     - 0.12 um, 0.072 um
     - 5.4 um, 0.3 um
   * - M6
     - horizontal pairs
     - 0.288 um, 0.096 um
     - 5.4 um, 0.513 um
   * - M6 over the register file row
     - copies of the row's M6 pairs, half a pitch lower
     - 0.288 um, 0.096 um
     - 5.4 um, 2.7 um below each core pair
   * - M7
     - four vertical straps a period under the M9 straps (VSS, VDD, VSS, VDD)
     - 0.544 um, 2.835 um
     - 22.976 um, 18.243 um
   * - M8
     - horizontal pairs
     - 1.6 um, 3.8 um
     - 10.8 um, 2.0 um
   * - M9
     - four vertical straps a period (VSS, VDD, VSS, VDD), the block's supply pins
     - 1.6 um, 1.779 um
     - 22.976 um, 18.243 um
   * - M5 over the SRAMs
     - vertical pairs on the macros' M4 pins
     - 0.12 um, 0.072 um
     - 2.7 um, 0.3 um from the macro
   * - M5 over the register files
     - vertical pairs on the macros' M4 pins
     - 0.12 um, 0.072 um
     - 1.08 um, 0.3 um from the macro

The M9 straps repeat at the period of the M7 reservation, four to each 15.3 um gap between reserved stripes with equal space between them, so that neither they nor the M7 straps under them enter a reserved stripe. They are laid by one call with the nets named in order. With two calls of a pair each, the grid had dropped the second pair's first strap in every gap, which left VSS with 36 straps against VDD's 63, and sign-off run 2 read a drop of 4.27% on VSS. The top's M6 straps and each partition's M6 supply pins join the M7 straps through square V6 cuts at a 78 nm pitch, the M7 straps join the M8 straps, and those join the M9 straps at a 114 nm pitch. Up to routing run 5 the M6 straps were joined straight to M9 through stacked vias: their M7 pads were 1.5 um wide, against the deck's 640 nm (M7.W.2), their V6 bars stood 34 nm apart, against 45 nm (V6.S.1-2-3), and pdngen left out every stack within about 1 um of a wide M8 strap: a count of the via stacks on routing run 5's placed database, made once by hand and not a flow stage, found 1,272 of VSS against 2,362 of VDD. The DRC deck on routing run 5 (sign-off run 5) found 839 and 9,286 markers of those two rules and none of any other rule beyond a stock block's. The memories have M5 straps of their own over their M4 supply pins, tied to the top's M6 straps, because the top's 5.4 um pitch leaves a 6.08 um register file one strap a net. Their grids have no halo, so the top's straps still reach the rows between the macros. The register files draw about 7 mW each in sign-off's workload, and the top's M6 straps carried that sideways to the nearest stack; ``flow/impost_igr/row_straps.tcl`` copies each core M6 strap of the row half a pitch lower, over the row and 12 um beyond, with its vias to M5 and M7.

The static drop at the top is limited to 2% of the supply on each rail (12.6 mV at 0.63 V), and 1% inside each partition comes on top of it. After placement in run impost_igr_place_3, with each SRAM at 6 mW, each register file at 1.5 mW and the cells at the analysis's default activity, the worst drop was 3.8 mV on VDD and 7.2 mV on VSS at a cell and 4.5 mV and 9.4 mV at a register file. With each partition at an assumed 15 mW the drop at the partitions' nodes was 12.3 mV and 24.0 mV; the analysis attaches a partition's power at one node near its centre. Sign-off run 3, on routing run 5 with the workload's power and each partition at its own 6.23 mW, read 2.52% on VDD (17.6 mV) and 3.17% on VSS (22.2 mV), both at register files just above the partitions, against 2%. The flow's estimate on the placed grid, with each memory at the power that sign-off's workload gave it (8.9 mW a SRAM, 7.1 mW a register file) and 0.7 V, read 11.7 mV (1.66%) on VDD and 11.3 mV (1.61%) on VSS on the grid of routing run 7 (its ``impost_igr_ir`` stage), still at register files. The same estimate, run once by hand on routing run 5's placed database with its grid built again, had read 18.0 mV and 28.4 mV there; that run is not a flow stage and is not kept. The requirements' figures for IR (6 mW and 1.5 mW) are below what sign-off's workload gives the memories.

Clocking
--------

``core_clk`` enters at the middle of the north edge and passes a port buffer and the test mux ``u_core_clk_mux``, which the tree step places beside the pin. One tree from the mux reaches the top's registers and the ``core_clk`` pins of the eight partitions. The builder balances each partition's pin against the core tree that its Liberty view states (175 ps to 184 ps at the slow corner in the partition's run 10), so that the partitions' registers come out level with the top's. The insertion delay must be at most 600 ps and the skew at most 100 ps, measured flat through the partitions.

Every memory clock pin is taken off its net before the tree is built and gets a BUFx12f of its own afterwards, because a memory clock pin loads 25 fF, which on a shared tree net slowed every leaf behind it by up to 130 ps. The write port of each register file (``wclk``) hangs on the net that feeds its lane's ``core_clk`` pin, through one buffer for the lane's three register files. Its write data comes from the partition's output registers, so the write clock leads them by the partition's own insertion delay and the 50 ps input hold is covered without buffers. The lane is taken from the instance name (``u_align<a>.u_deskew.u_regfile<r>``), and the tree step stops if the write data does not come from that partition. The read port (``rclk``) and the SRAMs start on the tree net above the leaf buffer nearest to their clock pin. Leaf buffers are those that drive standard-cell registers, so a buffer that feeds a partition's pin is never taken. Each SRAM's buffer then climbs its branch of the tree, one repeater at a time, until the hold slack into the SRAM clears the repair margin by 5 ps. The climb stops at the last net that keeps the SRAM no more than 85 ps ahead of the latest ``core_clk`` register, and at a net driven more than 60 um from the clock pin, and it weighs the hold from the SRAM's read data as well.

In shift mode every tree takes ``scan_clk``, which enters on the east edge. After the tree step, each of its ten loads (the core and hclk muxes and the partitions' ``scan_clk`` pins) gets a BUFx12f of its own, and the ten buffers hang on a trunk of repeaters that runs west along the partitions' north edges, one every 80 um, with a repeater half way up to the core mux. The hclk branch is then delayed until the hclk registers' mean arrival of ``scan_clk`` meets the core registers', and each partition's branch until its ``scan_clk`` pin meets its ``core_clk`` pin, since the partition balances its two trees for equal pin arrivals. Each round adds BUFx4 delay buffers for most of the gap, and the tree step stops within 20 ps. The shift mode joins the layout's constraints once the tree is built, so the repairs after it see both modes.

The top's chains are stitched by location after global placement and ordered again once the trees are finished, before timing repair. Each chain keeps its flops, its ports and its domain. Its flops are grouped by leaf clock net, each group is taken nearest first, and the groups run from the latest clock arrival to the earliest, so that a hop between groups gains the difference in arrival instead of losing it. Groups whose arrivals are within 5 ps of the latest one left are taken nearest first. A synchronizer's first stage stays directly ahead of its second, so no chain ends on a first stage.

``hclk`` enters on the west edge with the AHB-Lite pins and has a tree of its own over the register logic at the west end and the Gray synchronizers above the partitions. Each ``lane<i>_clk`` reaches its partition's ``lane_clk`` pin through one port buffer, which is held in the strip under the partition beside the pin. The test mux of ``hclk`` is placed beside its pin too, and ``test_mode`` gets a port buffer after the tree.

The tree is built of LVT buffers from BUFx12 up, in clusters of at most 32 sinks and 30 um, with clock wires estimated on M5.

Hold is repaired only where a check is under the 10 ps margin: at the tree step on the placement estimate, at global route on its parasitics and, once the block is routed, in the ECO step. The ECO step times each routed database on OpenROAD's extraction of its DEF, which equals the parasitics that sign-off extracts, because the layout tool's own extraction read the worst memory input 8 ps better (extraction record 1). The last repair gives the margin at sign-off, because hold still moves by about 10 ps between global route and the routed extraction. Global route's estimate prices the clock networks 26% over the extraction in resistance and capacitance, since its wires are longer and lie lower, and prices the memory write-data nets heavier too, so those inputs pass its margin and fall under it once routed (hold report 5). Routing run 12 takes 2,225, 1,722 and 157 hold buffers, and flat timing and sign-off read +9.3 ps at the fast corner (sign-off run 13).

A clock gate takes its clock from high in the tree, about 300 ps ahead of the registers it gates, and the placer puts it among those registers, which can leave it far from the logic that makes its enable. When a gate's enable misses setup after routing, the ECO step copies the last logic cell ahead of the enable next to the gate, takes each input of the copy from the nearest net that carries the same value, and removes the buffers and inverters left without a load. In routing run 13 this moved the OR2 of ``out1_ready`` and the stream's valid bit next to the output clock gate of ``u_land1``, 104 um from the original, and the block's worst setup after routing went from -14.0 to +12.7 ps. In routing run 14 the block met setup after routing (+22.1 ps), and no clock gate's enable was copied.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion
     - skew
     - limits
   * - ``core_clk``, slow
     - 532.7 ps
     - 73.8 ps
     - 600 ps, 100 ps
   * - ``core_clk``, fast
     - 344.8 ps
     - 62.5 ps
     - 600 ps, 100 ps
   * - ``lane<i>_clk``, slow
     - 200.2 to 200.5 ps
     - 5.4 ps
     - 350 ps, 80 ps
   * - ``lane<i>_clk``, fast
     - 120.3 to 120.5 ps
     - 5.5 ps
     - 350 ps, 80 ps

The figures are the latest rising arrival from the port and the spread of the arrivals over every register clock pin, the partitions' flops included, from the project's flat clock report on the final netlists and parasitics of both levels in routing run 12, whose top parasitics are OpenROAD's extraction (routing run 11 read 525.8 and 338.0 ps on the layout tool's).

Placement steering
------------------

.. list-table::
   :header-rows: 1

   * - region or blockage
     - cells
     - kind
   * - ``strip_lane<i>``, the strip under partition ``i``
     - the buffers of the ``lane<i>_*`` inputs
     - exclusive fence
   * - ``gray_lane<i>``, the rows between partition ``i`` and its register files
     - the first synchronizer flops of its Gray buses
     - exclusive fence
   * - ``read_west_<h>``, ``read_east_<h>``, the channels of banks 4h + 1 and 4h + 2
     - the cells that drive each half's two partial bank select words
     - inclusive region
   * - ``count_lane<i>``, the band's lowest 4 um over partition ``i``
     - the second synchronizer stages of its counter buses and its link of the counter chain
     - inclusive region
   * - both ends below the band
     - all
     - 30% maximum density, during global placement only

The placer keeps every region to its own cells, whatever the region's type, so no region is larger than its cells need, and no two regions overlap (overlapping regions stopped detailed placement in run impost_igr_outline_2). The port buffers are inserted before the fences are made and are held with ``dont_touch`` through the flow's buffer removal, which is lifted after global placement.

Building
--------

The top's stages are make targets of ``flow/impost_igr/impost_igr.mk``, which the project's Makefile includes. Each stage redoes only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``impost_igr_synth``
     - the netlist, by the project's synthesis
   * - ``impost_igr_floorplan``
     - outline, slots, pins, M7 reservation and power grid (``2_floorplan.odb``)
   * - ``impost_igr_place``
     - global and detailed placement at the slow corner (``3_place.odb`` and its DEF)
   * - ``impost_igr_cut``
     - slack by clock, cell counts and the band's cut at global route
   * - ``impost_igr_cut_triage``
     - the nets across the band's worst cut and the cut between lanes 0 and 1, grouped by the units they join (``cut_triage.json`` and ``.txt`` beside the cut report)
   * - ``impost_igr_ir``
     - the static drop on the placed grid
   * - ``impost_igr_picture``
     - the picture of the placed top in this document
   * - ``impost_igr_cts``
     - scan-aware clock tree and timing repair at both corners (``4_cts.odb``)
   * - ``impost_igr_hold_report``
     - the tree step's hold checks before repair and its hold buffers, by endpoint group (``reports/hold``)
   * - ``impost_igr_grt_hold_report``
     - the same for global route, reproduced on ``4_cts.odb``, with the change of each check from the placement estimate (``reports/hold``)
   * - ``impost_igr_grt``
     - global route with repair (``5_1_grt.odb``)
   * - ``impost_igr_route``
     - detailed route and fill cells (``5_route.odb``)
   * - ``impost_igr_eco``
     - repair of the routed database with incremental routing, in two rounds, each on OpenROAD's extraction of the database before it (``6_1_fill.odb``)
   * - ``impost_igr_final``
     - final DEF, netlist and GDS with the partitions merged, and OpenROAD's extraction of the final DEF as SPEF, in ``build/impost_igr/final``
   * - ``impost_igr_routed_picture``
     - the picture of the routed top
   * - ``impost_igr``
     - all of the above

The partition's views and GDS are taken from ``build/igr_lane`` unless ``IGR_TOP_LANE_VIEWS`` and ``IGR_TOP_LANE_GDS`` name a copy.

The targets that the floorplan check holds the layout to (outline, partitions, macros, pin sides, routing layers, the M7 share and the band's cut) are in ``flow/impost_igr/targets.json``. The outline is held to the specification's aspect of 3.7 to 4.3 and area of at most 140,000 um2, and the partition to 56% to 60% placed utilization.

Open items
----------

* The outline is 690 x 232.47 um (2.97, 160,404 um2) against the goals of 3.7 to 4.3 and 140,000 um2. No outline of about 4:1 tried routed (runs impost_igr_outline_1 to 6).
* The band's worst cut is 75.2% of its tracks at placement (routing run 16, x = 188.35 um) against the specification's 70%, 78.8% in routing run 15 (the same x), 75.5% in routing run 14 (x = 535.85 um) and 75.8% in routing run 13 (x = 144.85 um). It was 74.0% in sign-off run 14's build and 70.4% in routing run 10, before the mends of the function.
