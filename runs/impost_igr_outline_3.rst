impost_igr outline, run 3
=========================

Attempt 2 at 4:1: the bank read select along the SRAM row.

Cause and change
----------------

The largest group across the band (routing run 8: 894 of 4,525 wires, run 1 at 4:1: 950 of 3,235) is the
banks' read data running down into the band to each stream's select, which sat near the middle of its half:
three of the four 512-bit words crossed the cut beside it. The stream now forms the select in two kept
partial words, banks 0 and 1 and banks 2 and 3 (``read_west``, ``read_east`` in ``rtl/igr_stream.sv``), and
the placement hook holds the 512 cells that drive each partial word in the channel of bank 1 and of bank 2
of its half. A bank's word then reaches its neighbour across one macro pair, on M5 and M6 over the SRAM
row, and one word per side reaches the half's centre. ``tests/rtl_equiv/run.sh 85a7810 igr_stream`` proves
the new stream equal to the old one (4,443 points proven, 0 unproven). The runs are a2 (4:1) and b1 (the
frozen outline).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1, 4:1 (a0)
     - read select split, 4:1 (a2)
     - run 1, frozen (b0)
     - read select split, frozen (b1)
   * - band's worst cut
     - 112.4%
     - 108.0% (3,109 wires, x = 216.6 um)
     - 81.5%
     - 77.1% (4,126 wires, x = 188.1 um)
   * - bank to stream at that cut
     - 950
     - 595
     - not triaged
     - 487
   * - global route
     - 27% over, peak 358%
     - 26% over, peak 418% in the strip
     - 5% over, peak 136%
     - no crowded area reported
   * - placed core_clk setup WNS (endpoints)
     - -60.0 ps (22)
     - -54.0 ps (20)
     - -60.0 ps (27)
     - -29.0 ps (5)

The bank read data fell by 355 wires as planned, and the fetch path gained 25 to 30 ps, but the write words
took their place at 4:1: the writer's registers settled west of the cut (x 74 to 199 um), and writer to bank
rose from 302 to 610 wires. The change is kept.
