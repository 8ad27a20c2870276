impost_igr hand-off, run 3
==========================

The top's timing view missed flat timing by up to 15.4 ps in hand-off run 2, always on the tight side and
always where the early clock sets the check. This run splits that error by level, traces it to the clock
muxes, and rebuilds the views of both levels with the fix from the same routed layouts.

Data and commands
-----------------

Every input is read from the build of the clean clone's sign-off run, the release layout of routing run 10
(the partition of igr_lane_signoff_18). ``make handoff-compare`` on that build gives exactly the table of
run 2 (49 of 86 rows outside 5 ps). The scripts are those of commit b8d9199, run in a working tree
before that commit, and every output is in its own build folder.

The views were written by the commands of ``handoff.mk`` and the Makefile's ``lane_view``, run by hand
with the same settings, a session per corner at 4 threads, from ``6_final.odb`` and ``6_final.spef`` of
each level. The combined partition views that the new ``abstract.tcl`` writes are byte for byte those of
the build (slow, typical and fast, with the DEF and LEF), so the top's layout stamps are unchanged. The
comparisons ran ``scripts/model_compare.py`` with the options named in each table, at the slow and fast
corners. The typical views were written but not compared, since flat timing has no typical corner.

Decomposition
-------------

Each row is the derated view (or the hierarchical top) less its reference, over every port group of the
level, in ps. A negative figure is tighter than the reference.

.. list-table::
   :header-rows: 1

   * - level
     - options
     - slow, run 2 views
     - fast, run 2 views
     - rows outside 5 ps
   * - (a) partition view against the routed partition
     - ``--level lane``
     - -12.4 to +0.1
     - -7.8 to +0.0
     - 27 of 64
   * - (b) top netlist with the partition views against flat timing
     - ``--subject hier``
     - -15.4 to +0.9
     - -11.5 to +3.4
     - 11 of 86
   * - (c) top view against the top netlist with the partition views
     - ``--reference hier``
     - -12.7 to +0.3
     - -8.1 to +0.1
     - 43 of 86
   * - top view against flat timing (run 2)
     - none
     - -15.4 to -1.9
     - -11.5 to +1.2
     - 49 of 86

Both levels' models are off, by about the same amount. In (a) the partition's lane-side ports are tight
(``lane_data`` setup -12.4 ps, the Gray counters' hold -12.4 ps at the slow corner) and its core-side
ports agree within 0.3 ps. In (c) the top's own model is tight on every port whose check the early clock
sets: setup at the AHB-Lite inputs and ``out<h>_ready``, and hold at the stream and ``hrdata`` outputs, by
10.4 to 12.7 ps. The lane ports pass straight into the partitions, so their error is the partition's and
shows in (b), where ``lane<i>_rst_n`` recovery reaches -15.4 ps.

Cause
-----

Every functional clock of both levels enters through a glitch-free clock mux, an ``OA222x2`` whose inputs
are the functional clock, ``scan_clk`` and ``test_mode``. The kit's Liberty gives this cell one arc from
each input for every state of its side pins. Under the functional constraints ``test_mode`` and
``scan_clk`` are held at 0, so one arc is chosen. The views were written with the test pins free and
``scan_clk`` as a clock, so that one view would serve both modes, and the timer then took the fastest arc
of any state for the early clock. ``test_mode`` held alone changes nothing, because ``scan_clk`` still
switches at the mux, which is why the probe of run 1 found no effect.

The worst path of ``hsel`` setup at the slow corner shows it. The data side is equal everywhere, and the
clock reconvergence pessimism is 0.00 on every side, since an input port's launch has no clock path::

    flat timing, timer of the project's checks
      482.00   data arrival time
       28.71  4040.78 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
              4363.65 ^ u_regs.dphase_active$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      -27.43          library setup time
    layout tool, the view's session, test pins free
       18.54  4030.55 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
              4353.02 ^ u_regs.dphase_active$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    layout tool, the same session with test_mode and scan_clk held at 0
       28.57  4040.64 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
              4364.09 ^ u_regs.dphase_active$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

The view's setup arc (``hsel`` falling, both slews 0) is 156.41 ps, which is 482.00 - 353.02 + 27.43
exactly. The free mux took 10.0 ps off the early clock, and its faster edge most of the remaining 1.1 ps
at the first tree buffer. With the pins held the arc is 145.34 ps, against 145.78 ps flat. The partition's lane mux does the
same: ``lane_data[25]`` setup reads 297.13 ps in its view against 284.76 ps flat (slow), 12.4 ps tight.
The late clock moves less. On the partition's lane side the free mux made it 2.3 ps late (``lane_data``
hold -5.4 ps before the fix, -3.1 ps after).

The other candidates were ruled out by the same reports. The clock port's slew is 0 ps in the view's
session, in the view's tables (whose first index is 0 ps, so nothing is extrapolated) and in flat timing.
Both sides carry 5% on cells and wires and 10% on the memories, once. The load is 4 fF on both sides, and
the comparison gives the inputs no transition. The slow view rebuilt from the unchanged script equals the
delivered one, so the view is what its session timed.

Fix
---

Each level's ``abstract.tcl`` writes, after the view with the test pins free, a second view from the same
session with ``scan_clk`` no longer a clock and ``test_mode`` and ``scan_clk`` held at 0 (``scan_en``
selects no clock and stays free, and holding it too gave identical arcs). The new
``scripts/merge_views.py`` builds the hand-off view of each level and corner from the functional view's
arcs and the arcs of ``scan_clk`` from the free view, with the clock pin ``scan_clk`` as the free view has
it. It fails if the functional view holds an arc of ``scan_clk``, as it did when given a free view. One
view per corner still serves both modes, and the top's view session reads the partition's merged views.
``handoff.mk`` runs the merge and copies the merged views, and a new target ``handoff-levels`` runs
(a), (b) and (c). The partition's combined views, which the top's layout flow reads, are unchanged.

After the fix, same data and options:

.. list-table::
   :header-rows: 1

   * - level
     - slow, run 2 views
     - slow, new views
     - fast, run 2 views
     - fast, new views
     - rows outside 5 ps, before and after
   * - (a) partition view against the routed partition
     - -12.4 to +0.1
     - -3.4 to +0.4
     - -7.8 to +0.0
     - -2.1 to +0.1
     - 27 of 64, 0 of 64
   * - (b) top netlist with the partition views against flat timing
     - -15.4 to +0.9
     - -4.2 to +1.0
     - -11.5 to +3.4
     - -3.7 to +3.4
     - 11 of 86, 0 of 86
   * - (c) top view against the top netlist with the partition views
     - -12.7 to +0.3
     - -8.1 to +0.7
     - -8.1 to +0.1
     - -7.6 to +0.3
     - 43 of 86, 3 of 86
   * - top view against flat timing
     - -15.4 to -1.9
     - -8.1 to +0.7
     - -11.5 to +1.2
     - -7.6 to +2.7
     - 49 of 86, 3 of 86

The rows that run 2 named move as follows at the slow corner: ``lane<i>_rst_n`` recovery from -15.4 to
-2.7 ps, ``scan_out`` hold from -13.9 to -1.2 ps, ``lane<i>_data`` setup from -13.1 to -0.4 ps and
``out<h>_data`` hold from -12.7 to -1.3 ps. The loosest figure is ``scan_out`` setup at the fast corner,
2.7 ps looser than flat timing (1.2 ps in run 2). The top's view against flat timing still fails the
5 ps tolerance on the three rows named below.

The comparer also gave an unconnected port a slack of 0 ps flat (``cfg_am_spacing[0]`` of the partition,
which the port reach check lists as unreached) and so failed (a) on a port that the view rightly leaves
without arcs. A port with no connected pin now reads as untimed on both sides.

What stays open
---------------

- Three rows remain outside 5 ps, in (c) and against flat timing alike, all checks that the late clock sets: ``hready`` hold -8.1 ps
  and ``scan_out`` setup -5.3 ps at the slow corner, ``haddr`` hold -7.6 ps at the fast corner. Run 1
  found hold at the inputs to differ by 2.3 to 8.3 ps between the layout tool, which writes the view, and
  the timer of the project's checks, with the view agreeing with its own tool within 0.4 ps. The paths of
  these three were not printed here, so that attribution is carried over, not shown again.
- The checks that the partition's late lane clock sets stay about 3 ps tight after the fix (``lane_data``
  hold -3.1 ps, the Gray counters' setup -3.4 ps, slow corner). That remainder was not traced.
- The arcs of ``scan_clk`` are still those of the free session, so the shift mode's early clock through
  the muxes is as early as the functional one was (which made the functional checks tighter than the
  block, by up to 15.4 ps), and was not compared (``model_compare`` times
  the functional mode only). A shift-mode view session, with the shift constraints' case analysis, would
  close it.
- Clock reconvergence pessimism plays no part at the ports, since a port's launch or capture is the ideal
  edge. The figures here include none, and the views carry none.
- The typical views were written but not compared, since flat timing has no typical corner.
- ``make handoff`` with these views on the release layout is the record of hand-off run 4.
