impost_igr routing, run 7
=========================

The top's layout for sign-off run 6: RTL of 69731ac (frozen), flow and constraints of 9d04cad, band of
90 um, outline of 690 x 232.47 um, with the partition's views of its sign-off run 10. ``make impost_igr``
built it in ``build/impost_igr`` (4 threads), and ``make signoff`` builds it again from a clean checkout.

Changes since routing run 5
---------------------------

- Power grid (``flow/impost_igr/pdn.tcl``): 0.544 um M7 straps under every M9 strap, joined to the M6
  straps and the partitions' M6 pins by square V6 cuts at a 78 nm pitch, M8 straps every 10.8 um instead
  of 21.6 um, and no more stacked vias from M6 to M9. Sign-off run 5 (the DRC deck alone, on routing
  run 5) found the old stacks' M7 pads too wide (M7.W.2, 839 markers) and their V6 bars too close
  (V6.S.1-2-3, 9,286), and nothing else beyond a stock block's rules. pdngen had also left out half
  of the VSS stacks, those within about 1 um of a wide M8 strap (1,272 VSS against 2,362 VDD stacks, counted
  once by hand on routing run 5's placed database).
- ``flow/impost_igr/row_straps.tcl`` copies each core M6 strap over the register file row half a pitch
  lower, with its vias, since the register files draw about 7 mW each in sign-off's workload.
- The ECO stage puts a BUFx4 next to each output port whose driver is neither a buffer nor an inverter
  (35 ports here), held dont-touch through its repair and incremental route.
- The shift constraints, in sign-off's and in the layout's set, give the lane inputs no hold check,
  since they reach only scan flops in the partitions.

A first build with the grid change alone (the shift constraints of routing run 5) got, from the global
route's hold repair, hold buffers on lane 0's inputs against scan_clk: the scan_clk trunk's far end at
partition 0 arrives later once routed. Functional setup on lane0_clk then ended at -141.1 ps after
detailed routing (16 endpoints). The lane inputs' shift-mode hold check was found vacuous (every register
they reach is a scan flop), taken out, and the build was repeated from the tree step.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold after routing and ECO, flow extraction
     - +8.8 / +6.3 ps (both corners)
   * - router violations, electrical violations
     - 0, 0
   * - cells (without fill and taps), cell area (without macros)
     - 155,562, 23,004 um2
   * - hold buffers added at the tree step and at global route
     - 17,228 and 13,817
   * - scan_clk balance at the tree step
     - core and hclk registers at 1,070.8 and 1,072.1 ps, partition leads within 17 ps
   * - global route overflow before detailed routing
     - 5,705 tracks over the derated capacity on 5,553 edges, all with free tracks (run 5: 6,369)
   * - band's worst cut at placement
     - 73.4% at x = 211.6 um
   * - flow's static drop estimate on the placed grid
     - 11.7 mV VDD (1.66%), 11.3 mV VSS (1.61%), at register files
