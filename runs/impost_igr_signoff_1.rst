impost_igr sign-off, run 1
==========================

The first sign-off runs of the top, on the layout of routing run 1 (``build/impost_igr/final``, RTL of
commit 317d64c) with the partition's views and GDS of 07:37 given by ``-D lane_views`` and ``-D lane_gds``.
The early run came first on the final DEF, then the whole run with ``-j 4 --record``. The RTL and the
top's testbench moved on during the runs (commits a28e5c5, 579d344 and 52f5ccf), so the whole run judged
a layout that is older than the RTL and bench it read. The whole run was stopped after 91 minutes, with
the DRC deck through 64 of its 304 windows, so it gave no verdict line.

Early run
---------

The early run on the final DEF passed ``lock`` and ``placement`` and failed three checks of the
constraints, as it had on the placed DEF::

    FAIL  exceptions   fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at
          constraints/impost_igr.func.sdc:45, set_false_path at constraints/impost_igr.shift.sdc:45
    FAIL  sdc          fail limits/shift: set_max_delay: 2 (at most 0.8)
    FAIL  constrained  fail clock/func: 8 register clock pins have no clock: u_lane0/scan_clk, ...
                       fail clock/shift: 8 register clock pins have no clock: u_lane0/lane_clk, ...

Whole run
---------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, placement, grid, equiv, coverage, bench
     - pass
     - ``equiv`` compared the final netlist with the synthesized one at ``scan_en`` = 0 and ``test_mode`` = 0
   * - design
     - fail, ``rtl/tool_switches``
     - ``rtl/igr_writer.sv:48`` held an ``ifndef SYNTHESIS`` when the run started, which commit 52f5ccf removes
   * - size
     - fail, 152,100 cells against 96,000
     - the RTL, which is being reduced
   * - structure
     - fail, ``constant_output`` (``hresp``) and ``unread_input`` (30 AHB-Lite inputs)
     - not listed; now under ``[[allow]]`` with reasons, not yet run again
   * - crossings
     - fail, 45 unlisted crossings and ``reset/core_rst_n``
     - the drafts of ``crossings/unlisted.toml`` and the partitions' reset pins, now listed, not yet run again
   * - gatesim
     - fail, 14 of 24 items
     - the same five tests fail on the synthesized and on the final netlist, so the netlist of 317d64c, not the layout, is behind them
   * - power, ir
     - error
     - the workload fails on the final netlist (packets 0 to 91 missing), as in ``gatesim``
   * - timing, shift mode
     - hold fails at SS and TT
     - see below
   * - electrical
     - one slew violation at every corner
     - the ``scan_clk`` route to the hclk mux, 499 ps at ``load_slew48993/A`` against 320 ps
   * - rtl
     - fail, 11,779 of 26,063 registers and 24 memory inputs differ
     - the layout comes from the RTL of 317d64c, and the run read the back end of 579d344 and 52f5ccf
   * - drc
     - not finished
     - violations in every finished window, see below
   * - mutants, macros, routing, lvs, corners, parasitics, clocks, levels, record
     - not finished
     - the run was stopped

The shift-mode hold misses come from the way ``scan_clk`` reaches the trees. It enters on the east edge
and reaches the partitions' ``scan_clk`` pins directly, the core tree through the mux at the middle of
the north edge and the hclk tree through the mux on the west edge, 690 um away, so the hclk registers
are clocked about 1.5 ns after the partitions in shift mode::

    Startpoint: u_lane7 (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_count_read.g_lane[7].u_sync_hdr1.stage1[23]$_DFF_P_     -1.5332   slack (VIOLATED)
    Startpoint: hresetn (input port clocked by scan_clk)
    Endpoint: u_hrst_sync.stages[0]$_DFF_PN0_                           -0.6552   slack (VIOLATED)

The layout flow repairs hold in functional mode only, with ``scan_en`` free, and never saw these paths.
Functional timing met at both corners that finished: at the slow corner core_clk setup +59.6 ps
(``out0_ready`` into the stream registers), lane clocks +99.3 ps and hold +57.9 ps, and at the fast
corner hold +13.5 ps (a deskew write pointer into a register file) and setup +259.8 ps.

In the 82 finished DRC windows the deck found violations in every one. The most frequent were
``V5.M6.AUX.2`` (49,806 in the first 55 windows, a V5 cut not as wide as its M6 wire), ``V4.M5.AUX.2``,
``V7.M8.AUX.2``, ``V2.M3.AUX.2``, ``M4.S.5``, ``LIG.S.4-5``, ``M5.S.5`` and ``V6.S.1-2-3``. ``V7.M8`` and
``V6.S`` lie in the supply stacks from M6 to M9, since signals stop at M7. The rest fall mostly off the
supply straps, on the top's own signal routes, which the router had found clean against the technology
LEF. The partition, routed by the same router, passes the deck, and the cause at the top was not found.

Own checks
----------

The project's flat clock report on the final netlists and SPEF of both levels passed::

    core_clk     -          slow    34637      513.1    82.2     600/100  ok
    core_clk     -          fast    34637      329.6    52.1     600/100  ok
    lane0_clk    u_lane0    slow     2373      193.8     5.0      350/80  ok
    lane0_clk    u_lane0    fast     2373      116.3     6.5      350/80  ok

The scan trace found 40 chains without lockup latches, 58,191 scan flops in all, with the top's chains 32
to 39 of 2,315 to 5,723 flops. No stream was shifted through them.

The flow's own static drop on the final grid, at the analysis's default activity and 6 mW a partition,
was 14.4 mV on VDD (2.29%) and 19.9 mV on VSS (3.16%), worst at cells in the channel between partitions
3 and 4 beside the register files (342 um, 75 um), against the limit of 2%. The block is fed over all of
its M9 straps, so bumps would not lower a drop that lies in the lower layers, and none were added.

Unchecked
---------

The checks that had not finished, sign-off's own ``ir``, shift mode at the fast corner, and a shift of
data through the chains.
