impost_igr outline, run 1
=========================

The first placement of the top at about 4:1, with nothing else changed, and the frozen outline placed
again on the new partition for comparison.

Setup
-----

The floorplan script was changed to take its outline from the goals instead of growing the band:
721.98 x 192.51 um (aspect 3.75, 138,990 um2), which leaves a 46.1 um band between the register file row
and the SRAM row. The partition is that of igr_lane_signoff_17 (46.494 x 69.12 um). Both runs are
``make impost_igr_cut_triage`` at 4 threads on the RTL of 85a7810 (the frozen RTL with the reset-gated
assertions, identical netlist), the 4:1 one in ``IGR_TOP_BUILD`` a0 and the frozen outline
(``IGR_TOP_OUTLINE="690 232.47"``) in b0.

Result
------

At 4:1 the band's worst cut needs 112% of its tracks, and the global route spills into the strip under the
partitions and over them, where the top has only vertical M7::

    [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 358% near (147.1, 6.8) um.
    ... it is unlikely to close

.. list-table::
   :header-rows: 1

   * - figure
     - 4:1, 721.98 x 192.51 um (a0)
     - frozen, 690 x 232.47 um (b0)
   * - band height
     - 46.1 um
     - 85.8 um
   * - band's worst cut
     - 112.4% (3,235 wires, 2,878 tracks, x = 220.1 um)
     - 81.5% (4,362 wires, 5,354 tracks, x = 204.1 um)
   * - cut over lanes 0 and 1, whole column
     - 94.6%, 117.4%
     - 70.8%, 82.3%
   * - global route
     - 27% of the die over, peak 358%
     - 5% over, peak 136% at the output band
   * - placed core_clk setup WNS (endpoints)
     - -60.0 ps (22)
     - -60.0 ps (27)

The triage at the 4:1 cut: bank to stream 950 wires (29%), the stream's own logic 139, writer to bank 302,
counters and status into hclk 281, scan 264. The band's demand falls with its height (3,235 against 4,362
wires), because the halves' logic spreads over the height it is given, but far less than its supply.
