impost_igr routing, run 5
=========================

The top's layout for sign-off: RTL of 69731ac (frozen), flow of 9f6383c, band of 90 um, outline of
690 x 232.47 um, with the partition's views of its sign-off run 10. ``make impost_igr`` built it in a
scratch folder and its final files were copied into ``build/impost_igr/final`` for sign-off run 3.

Changes since routing run 3
---------------------------

- Four M9 straps in each gap between reserved M7 stripes, laid by one call (VSS, VDD, VSS, VDD). With two
  calls of a pair each, the grid had dropped the second pair's first strap in every gap. The flow's
  drop estimate on the placed grid fell from 2.4% to 1.2%.
- The tree step restores a buffer at every input port that the repairs had left without one (90 ports
  here) and holds all port buffers, for sign-off's ``electrical`` check.
- The scan stitcher pairs the synchronizers of the partitions' counter outputs into the chains by their
  first stage's name, so that no chain ends on a first stage.
- A repair round that has nothing to mend passes its parasitics on to the next round.

A first build with an edit to the functional constraints (the scan outputs' false path written without
clocks) placed differently: global route then added seven delay cells to some lane-1 inputs and detailed
routing left setup at -148.6 ps on them. The constraints were returned to the committed form, and the
build repeated the first result exactly.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold after routing, flow extraction
     - +24.3 / +1.3 ps (no repair needed)
   * - router violations, electrical violations
     - 0, 0
   * - cells, cell area
     - 153,929, 22,998 um2
   * - hold buffers added at the tree step
     - 21,147
   * - scan_clk balance at the tree step
     - core and hclk registers at 1,043.9 and 1,052.0 ps, partition leads within 17 ps
   * - band's worst cut at placement
     - 73.3% at x = 210.1 um (4,120 wires, 5,624 tracks)
   * - flow's static drop estimate
     - 1.17% VDD, 1.10% VSS

Project checks on the routed files: floorplan targets all met but the band's cut; clock report passed
(core_clk 544.2 ps, 74.3 ps skew, slow); Gray-bus report missed two port-counter buses (173 ps and 171 ps
of spread against 150 ps at the slow corner); flat timing met in functional mode (core_clk setup +38.0 ps
slow, hold +8.2 ps fast) and missed hold in shift mode (-95.3 ps slow, -63.6 ps fast) at the partitions'
configuration synchronizers::

    Startpoint: u_lane0/u_cfg_send.req$_DFFE_PP_ (clocked by scan_clk)
    Endpoint: u_lane0/u_cfg_recv.u_sync.stage1$_DFF_P_ (clocked by scan_clk)
       835.7   clock network delay (launch)
      1118.5   clock network delay (capture)
       -95.3   slack (VIOLATED)

The partitions' lane-side registers are clocked about 280 ps after their core-side registers in the routed
top, though the tree step had their two pins within 20 ps on its estimate. The cause of the drift was not
found in this session.

Routing run 6
-------------

Sign-off run 3 then found four output ports without a buffer (``out0_data[241]``, ``[244]``, ``[372]`` and
``out0_valid``). Run 6 repeated run 5 from the tree step with every output port's buffer restored and held
there (244 ports). It routed with no violation, but global route's hold repair put chains of delay cells on
twelve lane-0 inputs, and setup missed by 81.4 ps on them after repair. The change was not kept; the four
ports stay an open item.
