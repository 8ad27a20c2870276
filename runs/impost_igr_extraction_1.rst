impost_igr extraction, record 1
===============================

Sign-off run 11 read the top's fast-corner hold at +4.9 ps, at a memory input, where the project's flat
timing of the same layout read +10.2 ps. Routing run 10 had differed by 0.7 ps. This record traces the
difference to the parasitics and moves the top's ECO step and final SPEF onto OpenROAD's extraction.

Cause
-----

The flow's SPEF of routing run 11 (``build/impost_igr/final/impost_igr.spef`` of the clean clone at
b8d9199) was written by the layout tool's own extractor. Sign-off's run folder holds an extraction of
the same DEF by OpenROAD's extractor, with the platform's rules and via resistances. ``scripts/rcx_extract.tcl``
makes that extraction from the committed DEF, and its SPEF equals the one in sign-off's run folder byte
for byte apart from the date line. Both files hold 136,574 nets, but their values differ. One net of
the worst path (``net16457``, between the two inverters ahead of the memory's write data) has 4.39 fF of
wire in the flow's SPEF and 3.32 fF in OpenROAD's.

``scripts/path_report.tcl`` reports the worst fast-corner hold path to
``u_land1.g_bank[2].u_bank.u_ram0/wd_in[71]`` in flat timing (functional mode), with each of the two
extractions of the top and the partition's own SPEF. The second column equals sign-off's report of
the same path to 0.1 ps at every stage.

.. list-table::
   :header-rows: 1

   * - fast corner, ps
     - flow's SPEF
     - OpenROAD's SPEF
   * - launch clock at the register
     - 288.5
     - 294.0
   * - register to memory pin
     - 116.6
     - 109.7
   * - data arrival
     - 405.1
     - 403.8
   * - capture clock at the memory
     - 351.2
     - 358.2
   * - pessimism removed
     - 17.2
     - 17.3
   * - data required (uncertainty 8, memory hold 50)
     - 392.0
     - 398.9
   * - slack
     - +13.1
     - +4.9

The data wires are lighter in OpenROAD's extraction and several clock nets heavier (``clkbuf_9_12_0``
drives 46.2 fF against 44.7), so the memory's clock arrives 7.0 ps later and its data 1.4 ps earlier.
The shared part of the two clock paths moves too, but pessimism removal takes it out.

Flat timing of routing run 11 with each extraction of the top (``scripts/flat_timing.tcl``, partition
SPEF unchanged), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - check
     - flow's SPEF
     - OpenROAD's SPEF
     - sign-off run 11
   * - core_clk setup, slow corner
     - +50.2
     - +47.2
     - +47.8 (all clocks)
   * - core_clk hold, fast corner
     - +10.2
     - +4.9
     - +4.9
   * - hclk hold, fast corner
     - +10.6
     - +10.2
     -
   * - scan_clk hold, fast corner, shift mode
     - +10.4
     - +4.9
     - +4.9
   * - scan_clk setup, slow corner, shift mode
     - +6,293.1
     - +6,357.2
     -

The lanes' clocks read the same with both, since their paths lie inside the partitions.

Fix
---

The ECO step (``flow/impost_igr/eco.tcl``) repaired hold to 10 ps on the layout tool's extraction, which
left 4.9 ps by OpenROAD's. Each database of the step is now written as DEF (``eco_def.tcl``) and
extracted by OpenROAD in a session of its own (``scripts/rcx_extract.tcl``), and the repair reads that
SPEF. The final SPEF, which the project's flat timing, the Gray-bus and clock reports and the hand-off
read, is OpenROAD's extraction of the final DEF. The extraction script stops if a via layer has no
resistance or if the SPEF holds fewer nets than the DEF has routed signal nets; it was seen to stop on
an empty SPEF (0 nets against 10,805 of the partition's DEF). Each extraction of the top takes about
2 minutes 15 seconds.

Routing run 12 is routing run 11 (same floorplan, placement, tree, global and detailed route) with the
new ECO step, run at 4 threads in the experiment build at the commit that brings this change.

.. list-table::
   :header-rows: 1

   * - ECO step
     - routing run 11
     - routing run 12
   * - routed database, fast hold before repair
     - +6.7 ps (flow's SPEF)
     - +0.1 ps (OpenROAD's)
   * - endpoints under 10 ps, hold buffers, first round
     - 36, 50
     - 108, 157
   * - second round
     - nothing to repair (+10.2 ps)
     - nothing to repair (+10.1 ps)
   * - router violations after the round
     - 0
     - 0
   * - cells and cell area after the step
     - 126,487, 20,859.5 um2
     - 126,594, 20,867.5 um2

Flat timing of routing run 12, on OpenROAD's final SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - routing run 11 (OpenROAD's SPEF)
     - routing run 12
   * - core_clk hold, fast corner
     - +4.9
     - +9.3
   * - scan_clk hold, fast corner, shift mode
     - +4.9
     - +9.3
   * - hclk hold, fast corner
     - +10.2
     - +10.2
   * - core_clk setup, slow corner
     - +47.2
     - +47.2

Flat timing reads 0.8 ps less hold than the ECO step's own report (+10.1 ps), because flat timing uses
the sign-off constraints and the step uses the layout's.

The project's clock report of routing run 12 (``scripts/clock_report.py``, with ``--log-dir`` for the
``clock hclk`` lines of its sessions) gives the latest arrival and the spread at the register clock pins:
core_clk 532.7 / 73.8 ps slow and 344.8 / 62.5 ps fast (routing run 11 on the layout tool's extraction:
525.8 / 71.9 and 338.0 / 59.8 ps), the lane clocks 200.2 to 200.5 / 5.4 ps slow and 120.3 to 120.5 /
5.5 ps fast, and hclk 438.7 / 32.1 ps slow and 287.4 / 22.0 ps fast.

Left open
---------

- The partition's parasitics and views are still the layout tool's extraction. The partition's
  sign-off run 19 read its hold at +11.3 ps, so the partition was not rebuilt for this change.
- The tree and global-route steps still time on the placement and global-route estimates, which this
  record does not compare with either extraction.
