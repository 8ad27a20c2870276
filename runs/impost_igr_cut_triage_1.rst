impost_igr cut triage, run 1
============================

The datapath band of routing run 8 (RTL of c914878, flow of f4715fc) crosses its worst vertical cut with
4,525 wires on 5,624 tracks (80.5%), against the 70% of the specification. This record sorts the nets
behind that figure by the units they join, with ``flow/impost_igr/cut_triage.py`` at the working tree
of a304373.

Inputs
------

The guides are the global route of routing run 8's placed database (``3_place.odb``), written again
by ``flow/impost_igr/band_cut.tcl`` in the router at 4 threads, since the reports folder of that build
held the guides of an earlier placement (its band cut read 73.4% at x = 211.56 um). The new guides give
run 8's figures to the wire: 4,525 at x = 210.06 um, 4,141 at x = 179.56 um and 86.3% for the column.

The netlist is the placed DEF of the same database, because the guides name the placement's repair
buffers. Synthesis keeps the names of registers, memories and partitions only, so every net is traced
back through combinational cells and buffers to the registers, memories, partition pins or ports that
drive it, and forward to those it reaches. A unit is taken from the hierarchical name of each end, a
pin reached on a clock pin makes the net a clock net, and a net that reaches scan pins only is a scan
net. Sources in configuration or reset registers are set aside when the net has other sources, and a
sink back in one of the source units does not change the pair. A net is counted once per cut, and its
wires as ``band_cut.py`` counts them (one per layer and guide row). The script stops with an error if
its total differs from ``band_cut.json`` at the same cut.

Results
-------

Nets and wires across the band (y = 89.33 um to 179.47 um), with the share of the wires and the wires
on M2, M4 and M6 at the worst cut.

.. list-table::
   :header-rows: 1

   * - group
     - nets, x = 210.06
     - wires
     - share
     - M2 / M4 / M6
     - nets, x = 179.56
     - wires
     - share
   * - lane to deskew
     - 165
     - 201
     - 4.4%
     - 69 / 75 / 57
     - 73
     - 83
     - 2.0%
   * - deskew to reorder
     - 231
     - 272
     - 6.0%
     - 102 / 106 / 64
     - 115
     - 142
     - 3.4%
   * - deskew to descramble (seeds)
     - 119
     - 174
     - 3.8%
     - 69 / 66 / 39
     - 105
     - 139
     - 3.4%
   * - reorder to descramble and decode
     - 109
     - 148
     - 3.3%
     - 61 / 62 / 25
     - 376
     - 492
     - 11.9%
   * - decode to tracking and realign
     - 413
     - 620
     - 13.7%
     - 348 / 207 / 65
     - 343
     - 438
     - 10.6%
   * - tracking to FIFO rows and realign
     - 31
     - 40
     - 0.9%
     - 18 / 16 / 6
     - 2
     - 4
     - 0.1%
   * - FIFO rows to realign
     - 139
     - 170
     - 3.8%
     - 53 / 65 / 52
     - 252
     - 312
     - 7.5%
   * - realign to writer
     - 316
     - 396
     - 8.8%
     - 143 / 162 / 91
     - 296
     - 352
     - 8.5%
   * - writer to bank
     - 334
     - 431
     - 9.5%
     - 181 / 158 / 92
     - 317
     - 376
     - 9.1%
   * - bank to stream
     - 721
     - 894
     - 19.8%
     - 290 / 387 / 217
     - 776
     - 963
     - 23.3%
   * - counters and status into hclk
     - 268
     - 326
     - 7.2%
     - 109 / 138 / 79
     - 59
     - 62
     - 1.5%
   * - configuration
     - 81
     - 126
     - 2.8%
     - 70 / 35 / 21
     - 81
     - 120
     - 2.9%
   * - reset
     - 5
     - 11
     - 0.2%
     - 7 / 3 / 1
     - 2
     - 3
     - 0.1%
   * - scan
     - 217
     - 287
     - 6.3%
     - 111 / 111 / 65
     - 130
     - 170
     - 4.1%
   * - clock
     - 69
     - 91
     - 2.0%
     - 44 / 28 / 19
     - 69
     - 96
     - 2.3%
   * - rest
     - 254
     - 338
     - 7.5%
     - 147 / 123 / 68
     - 280
     - 389
     - 9.4%
   * - total
     - 3,472
     - 4,525
     - 100%
     - 1,822 / 1,742 / 961
     - 3,276
     - 4,141
     - 100%

The rest at x = 210.06 um is the stream's own logic (97 nets, 140 wires), the realigners' own logic (50,
63), the AHB-Lite ports and registers (58, 69), the deskew's own logic (22, 32) and 27 nets of 34 wires
in smaller pairs. The whole-height table and every pair are in ``cut_triage.txt``.

The ends of the largest groups at the worst cut, by pin position (standard cells at their centre,
memories and partitions at the pin):

.. list-table::
   :header-rows: 1

   * - group
     - driver x, 10th / 50th / 90th percentile (um)
     - loads, median west and east end (um)
     - drivers west of the cut
     - nets spanning over 40 um
   * - bank to stream
     - 137 / 217 / 294
     - 202, 202
     - 191 of 721
     - 468
   * - decode to tracking and realign
     - 189 / 208 / 214
     - 209, 213
     - 318 of 413
     - 86
   * - writer to bank
     - 115 / 194 / 217
     - 227, 227
     - 255 of 334
     - 192
   * - realign to writer
     - 137 / 194 / 212
     - 218, 222
     - 273 of 316
     - 192
   * - counters and status into hclk
     - 158 / 188 / 235
     - 219, 236
     - 212 of 268
     - 221
   * - scan
     - 166 / 217 / 270
     - 198, 216
     - 88 of 217
     - 190
   * - deskew to reorder
     - 204 / 264 / 319
     - 183, 186
     - 35 of 231
     - 198
   * - lane to deskew
     - 212 / 219 / 273
     - 194, 194
     - 6 of 165
     - 93

Where half 0's registers stand after placement (half 1's units lie toward the east end in the same way):

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - x, 10th / 50th / 90th percentile (um)
     - y, median (um)
   * - deskew (``u_align0.u_deskew``)
     - 364
     - 110 / 217 / 245
     - 90
   * - reorder
     - 540
     - 109 / 163 / 211
     - 80
   * - descramble
     - 772
     - 109 / 140 / 194
     - 99
   * - decode
     - 580
     - 90 / 125 / 192
     - 107
   * - tracking, units 0 to 3
     - 14 to 16 each
     - 205 to 251
     - 107 to 114
   * - FIFO rows (``fifo_data_n``)
     - 2,048
     - 61 / 109 / 195
     - 131
   * - realign, units 0 to 3
     - 539 to 573 each
     - 63 / 112 to 148 / 232
     - 141 to 153
   * - writer
     - 2,257
     - 50 / 110 / 257
     - 165
   * - descriptor queues
     - 316
     - 251 / 265 / 273
     - 146
   * - stream
     - 2,171
     - 83 / 160 / 237
     - 197
   * - counter read (hclk)
     - 4,608
     - 233 / 335 / 462
     - 81
   * - AHB-Lite registers
     - 164
     - 260 / 293 / 329
     - 89

Reading
-------

The plan's estimate of about 1,580 wires (reorder 552, writer 1,024) matches the groups that it named:
lane to deskew and deskew to reorder come to 473 wires at the worst cut, realign to writer and writer
to bank to 827. The other 3,225 wires are, in order of size, the bank read data (894), the decode data
into the tracking units (620), the counter and status buses (326), the stream's own logic (140), scan
(287), the descrambler seeds (174), the FIFO rows into the realigners (170), the reorder into the
descrambler and decoder (148), configuration (126), the pre-tree clock nets (91), the AHB-Lite registers
(69), the realigners' own logic (63) and smaller pairs.

Half 0's datapath is placed west of the middle of its four lanes. The decoder, the FIFO rows, the
realigners and the writer have their medians at x = 110 um to 150 um, west of and over partition 0,
while its inputs (register files over lanes 0 to 3, x = 139 um to 339 um) and its banks (x = 9 um to
345 um) spread over the half. The worst cut at x = 210.06 um falls on the east edge of bank 2's
``u_ram0`` and just west of its channel.

- Bank to stream: the read data of banks 1 to 3 leaves the macros' pins (drivers from 137 um to 294 um)
  and comes down into the band to the stream's fetch logic at about x = 202 um. 468 of the 721 nets span
  more than 40 um.
- Decode to tracking: the tracking units' registers and logic stand on the cut (x = 205 um to 251 um),
  between the decoder and the FIFO rows, which are both to the west. The nets are short (median span
  16 um), so this group counts because its logic sits across the line.
- Writer to bank and realign to writer: the writer's registers are mostly west, its drivers reach banks 2
  and 3 at x = 227 um and 311 um, and the realigners' words come east to the writer's logic near
  bank 2's channel.
- Counters and status: the counter read registers and the AHB-Lite registers are placed mid-block
  (medians at x = 335 um and 293 um), though the AHB-Lite pins are on the west edge.

Routing run 8's own global route (after the tree step, ``route.guide`` of ``5_1_grt``, with a DEF written
from ``5_1_grt.odb``) was run through the same script at x = 210.06 um: 4,582 wires (81.5%), of which
192 nets and 260 wires carry hold buffers (realign to writer 83 nets, lane 1 to deskew 52, FIFO rows to
realign 26, writer to bank 14). The placement guides have no hold buffers, so this group is empty in
the table above.

Checks and limits
-----------------

- Both totals agreed with ``band_cut.json`` (4,525 and 4,141 wires).
- The script failed with exit code 1 on a guide file with a layer M10 (``unknown layer M10 on net
  _000001_``), on a guide line with four fields, on a missing guide file, and on a DEF whose writer
  registers were renamed out of every known unit (``belongs to no known unit``).
- ``make impost_igr_cut_triage`` was run on a staging folder that links routing run 8's files, with place
  assumed done; it wrote the same table, and it stopped with an error on the bad guide file. It was not
  run as part of a full build.
- The grouping was not checked net by net against the RTL.
- The clock group at placement is the clock nets before the tree; the tree changes them.
- End positions of standard cells are cell centres; a pin can be up to about 1 um away.
