impost_igr hold repair, report 2
================================

The top's tree step and global route were run again from the placed database of routing run 8, with
the flow of a304373 and three changes to the tree step. ``make impost_igr_cts`` and ``make impost_igr_grt``
ran with ``-o`` on the placement stamp (4 threads), twice, with the same hold buffer counts, slacks and
hold report. ``make impost_igr_hold_report`` then sorted the tree step's hold buffers as in report 1.
The changes are described in the Top-level floorplan, section Clocking.

Cause and fix
-------------

Register files. Their write data comes from the partitions' output registers, which are clocked through
each partition's own tree behind its ``core_clk`` pin, so a write clock taken from the top's leaves came
212 to 236 ps after its drivers. Each lane's three register files now take ``wclk`` from one BUFx12f on
the net that feeds the lane's ``core_clk`` pin. The write clocks arrive at 426.6 to 443.8 ps (slow, late),
against 364.1 to 376.3 ps at the partition pins, so they lead the partition registers by about 110 ps.
Every ``wdata_in`` check left the list under the margin (1,104 in routing run 8, none now). The read side
keeps its clock on the top's tree, and its worst setup slack after the tree step is +97.8 ps
(``u_align0.u_deskew.u_regfile0.u_rf0/rdata_out[4]`` to ``u_align0.u_deskew.seen[3]``).

Scan order. Each top chain is ordered again after the tree is built (``flow/impost_igr/scan_order.tcl``),
by leaf clock net and clock arrival, with the same flops, ports and domain. From the tree step's log::

  [INFO FLW-0948] scan_order: 28951 hops, 23425 on one leaf net, hop wire 205002 um before and 193436 um after; 465 idle buffers removed

The 5,526 hops between leaf groups still lose the 5% derates on the part of the tree that the two groups
do not share, so 92 scan inputs remain below 0 ps before repair.

SRAMs. The SRAMs keep the feed of routing run 8, the net above the nearest leaf. A climb up the branch
was added, bounded by the 85 ps lead on the latest register and by a 60 um reach. In this floorplan every
net above the first feed is driven from more than 60 um away, so no SRAM moved. The SRAM clocks arrive
at 505.5 to 550.4 ps against 537.9 to 582.7 ps for the top's ``core_clk`` registers, so the largest lead
is 77.2 ps. Their inputs hold 16.4 ps in the worst case after the tree step, and the read path to the
streams keeps +70.6 ps of setup.

Results
-------

.. list-table:: tree step, endpoints under the 10 ps margin before repair and hold buffers traced to them
   :header-rows: 1

   * - endpoint group
     - routing run 8
     - this report
   * - macro inputs
     - 1,202 endpoints, -16,748.7 ps, 4,222 buffers
     - 94 endpoints, -54.3 ps, 334 buffers
   * - scan inputs (SI)
     - 4,586 endpoints, -15,710.6 ps, 8,062 buffers
     - 468 endpoints, -322.9 ps, 638 buffers
   * - ports
     - 102 endpoints, 0 ps, 278 buffers
     - 105 endpoints, 0 ps, 272 buffers
   * - other registers
     - 546 endpoints, -1,146.8 ps, 857 buffers
     - 556 endpoints, -1,172.5 ps, 957 buffers
   * - buffers at endpoints that met the margin before repair
     - 6,648
     - 2,614

.. list-table:: hold buffers and worst slack at each step
   :header-rows: 1

   * - figure
     - routing run 8
     - this report
   * - hold buffers at the tree step
     - 20,110
     - 4,815
   * - hold buffers at global route
     - 10,205
     - 8,377
   * - setup WNS at the tree step (core_clk, slow)
     - -33.0 ps, 3 endpoints
     - -43.1 ps, 10 endpoints
   * - hold WNS at the tree step (fast)
     - +10.0 ps (core_clk)
     - +10.8 ps (core_clk and scan_clk)
   * - setup WNS at global route (core_clk, slow)
     - -35.8 ps, 3 endpoints
     - -61.0 ps, 4 endpoints
   * - hold WNS at global route (fast)
     - +7.9 ps (scan_clk)
     - +5.5 ps (scan_clk)

The 8,377 hold buffers of global route were traced from their outputs to the endpoints they reach: 4,151
reach registers alone, 2,753 scan inputs alone, 604 memory inputs alone and 869 mixed groups or ports.
No endpoint was checked before that repair, so this split says where the buffers went and not why.

Ports and registers
-------------------

Most of the other registers' buffers, and the setup loss at the tree step, come from input ports whose
budgets count from the mean clock arrival, which lies well before the top's registers. Which pins pull
the mean early was not checked (on the global route of report 1's feeds-by-arrival run, the reference pin of
core_clk was a register file's ``rclk``). In shift mode the gap is larger still. The path from ``haddr[8]`` to
``u_regs.dphase_word[6]`` misses hold by 98.5 ps before repair, with scan_clk at 569.4 ps at the
reference and at 710.4 ps at the register (fast). The same holds for ``out0_ready``, which feeds
``u_land0.u_stream.stored[1]`` and ``out_valid``. Their hold repair adds five buffers, about
200 ps at the slow corner, against a 450 ps input budget, which gives the tree step's worst setup path::

  Startpoint: out0_ready (input port clocked by core_clk)
  Endpoint: u_land0.u_stream.out_valid$_DFFE_PP_
  ...                            -43.1   slack (VIOLATED)

In the feeds-by-arrival run of report 1 the hold repair at ``stored[1]`` was taken back for setup,
and the round after it added 5,492 buffers while the worst and total slack stayed at
-13.5 ps. Only that endpoint missed 0 ps in that round, so the buffers went to endpoints that already met
the margin. In this report's global route ``stored[1]`` was mended in the main round, and the one round
after it added a single buffer at a scan input. No cap was set, and the port budgets were not changed.

Not done or not checked
-----------------------

- Setup WNS at global route is 25.2 ps worse than routing run 8. The worst path
  (``align_mode[0][1]`` to ``u_align0.u_descramble.blocks[88]``) has no hold buffer. Its launch clock
  arrives 110 ps after the capture clock at global route, while after the tree step the two are 6.9 ps
  apart. The launch branch hangs on ``clknet_11_5_0__038685_``, which also feeds the clock buffers of
  two register files' read ports and three SRAMs over 67 to 142 um of wire, next to the most crowded
  spot of the global route (130% at 207.5, 185.8 um). In a trial run of this change in which those
  three SRAMs climbed to feeds far away, setup WNS at global route was -8.1 ps. That points at the
  memory stubs on the tree, but it was not proven, and it was not mended.
- Placing each memory clock buffer beside its feed's driver, so that the tree nets carry no long stub,
  was tried on the tree step: the SRAM clocks came 12 to 73 ps later and their inputs missed hold by up
  to 74.4 ps before repair, so the run was stopped and the change dropped.
- The tree step's setup WNS is 10.1 ps worse than routing run 8, on the port path above.
- The register files' write clocks lead by about 110 ps by design. The memory clock check of the ECO
  stage covers the SRAMs and the read ports (``clkmem_*``) and leaves the write buffers
  (``clkwrite_lane*``) out. Flat skew was estimated from arrivals at the tree step only, with no clock
  report on a routed netlist.
- The SRAM climb did not move any SRAM in this floorplan, so it is untested here. An earlier variant
  that placed the buffer beside a far feed gave one SRAM's clock net 551.6 ps of slew, and was dropped.
- The chain structure was checked with the floorplan check's trace on a DEF of the tree step (eight
  chains of 3,767, 4,408, 3,867, 4,241, 4,016, 3,888, 2,139 and 2,633 flops on their own clocks, none
  ending on a first stage). The scan flush (``tests/scan/run.sh``) passed on a netlist written from the
  tree step's database with the partition's final netlist (40 chains, no wrong bit). Neither ran on a
  routed netlist, since detailed routing was not run.
- No constraint was changed, and no detailed route, ECO or sign-off run was made.
