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

Hold at the inputs: gates whose inputs switch together
------------------------------------------------------

The three rows left open above were traced on the hand-off views that the scripts of bd35101 wrote from
routing run 11 (the top's ``6_final.odb`` and ``6_final.spef``, with the partition of the clean clone's
sign-off build). The comparison, run as ``make handoff-compare`` runs it, gives ``hready`` hold -8.5 ps
and ``scan_out`` setup -5.1 ps at the slow corner and ``haddr`` hold -8.2 ps at the fast corner
(``haddr[10]``), 3 of 86 rows outside 5 ps. Each worst path was printed by
``scripts/model_compare.py --report`` in the timer of the project's checks, and in a layout-tool session
set up as ``abstract.tcl`` sets up the functional view (``test_mode`` and ``scan_clk`` held at 0), given
the comparison's port constraints (ideal edge, no uncertainty, no exceptions on the scan outputs), both
with ``-fields {slew cap input_pins}`` and the clock path expanded.

Cause
~~~~~

The layout tool times the inputs of a gate that carry one signal as switching together, and changes the
gate's delay and output slew to suit. Flat timing takes each input's Liberty arc alone, as does OpenSTA,
on which sign-off's timing is based. On hold the view gives its session's slack to 0.01 ps. Every clock
mux has its functional clock on both ``B2`` and ``C2`` of the ``OA222x2``, so the late clock at the mux
output is 2.9 ps (slow) and 1.8 ps (fast) later in the view's session than in flat timing. That accounts
for the 1.8 to 3.7 ps by which the other hold checks at the top's inputs read tight. The rest of the two
hold rows comes from one gate on each data path.

- ``hready`` (slow) passes ``_119312_`` (``AO32x1``) on ``A1`` while ``A2`` and ``A3`` share a net. The
  layout tool takes 5.3 ps off the early ``A1`` arc, at the same input slew (42.4 ps) and load (0.80 fF).
- ``haddr[10]`` (fast) drives both ``A2`` and ``A3`` of ``_119192_`` (``AO32x1``). Switching together,
  the falling edge takes 11.49 ps through the gate against 16.86 ps for the rising edge that flat timing
  finds worst. The falling edge then ends at the register with a hold time of +0.73 ps against -8.99 ps.
- ``scan_out[26]`` (slow) is launched through the core clock's mux, which makes the path 3.1 ps later
  in the session. The partition's view and its boundary add 1.0 ps, and the derated view lies 1.1 ps
  below its session (0.4 ps after the fix).

The hold path of ``hready`` at the slow corner, flat timing first, then the view's session, then the same
session with each input timed alone::

   0.80   20.99   40.75  162.85 ^ _119312_/Y (AO32x1_ASAP7_75t_R)
   2.32   24.65   35.69   49.25 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
          31.51    3.48  434.46 ^ u_regs.dphase_word[7]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                         -90.56   slack (VIOLATED)

   0.80   19.85   35.49  157.57 ^ _119312_/Y (AO32x1_ASAP7_75t_R)
   2.32   23.60   38.58   52.15 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
          31.46    3.48  437.28 ^ u_regs.dphase_word[7]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                         -99.09   slack (VIOLATED)

   0.80   21.02   40.74  162.82 ^ _119312_/Y (AO32x1_ASAP7_75t_R)
   2.32   22.92   35.69   49.25 ^ _115578_/Y (OA222x2_ASAP7_75t_SL)
          31.46    3.48  434.23 ^ u_regs.dphase_word[7]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                         -90.35   slack (VIOLATED)

The other stages agree. The input ports have a slew of 0 ps in both timers, since neither
has a driving cell or an input transition. The two read byte-identical SPEF files, and every wire delay
agrees to 0.01 ps. Gates with one input agree to 0.02 ps at equal input slew. With each input timed
alone the mux still puts a different slew on its output (22.92 ps in the layout tool against 24.65 ps
flat, late side, slow corner), which moves the first tree buffer by 0.36 ps and leaves the 0.2 ps that
the last column shows. The hold time of the same edge agrees to 0.01 ps (-6.66 and -6.67 ps at
``dphase_word[7]``). Both carry 0.95 and 1.05 on cells and wires, both load the outputs with 4 fF, and
clock reconvergence pessimism is 0 ps on every side. Run 1's finding is therefore confirmed on this
layout, with its cause. The two timers differ by 1.8 to 8.5 ps on hold at the top's own inputs (the
AHB-Lite inputs and ``out<h>_ready``), all of it but 0.5 ps at gates whose inputs switch together.

Fix
~~~

The top's view session now times each input on its own before it writes either view. The setting is
the layout tool's own, so it is kept in ``tools/view_timing.tcl``, and ``abstract.tcl`` sources it
through ``VIEW_TIMING_TCL``, which ``handoff.mk`` sets and stamps (commits afca670 and a727a3a). The slow and fast views were rewritten
from the same database, a session per corner at 4 threads, merged by ``scripts/merge_views.py`` and
compared as ``handoff.mk`` compares them. The abstract and ``m7_stripes.txt`` are byte for byte those of
the delivered build.

Slack in ps, the view derated as the comparison derates it:

.. list-table::
   :header-rows: 1

   * - port and check
     - flat timing
     - session, as before
     - session, inputs alone
     - view before
     - view after
   * - ``hready`` hold, slow
     - -90.56
     - -99.09
     - -90.35
     - -99.09
     - -90.35
   * - ``hsel`` hold, slow
     - -64.09
     - -67.31
     - -63.89
     - -67.31
     - -63.89
   * - ``haddr[10]`` hold, fast
     - -85.00
     - -93.17
     - -85.03
     - -93.17
     - -85.03
   * - ``scan_out[26]`` setup, slow
     - 99.87
     - 95.84
     - 98.92
     - 94.72
     - 98.49

The top's view against flat timing, over every port group (view less flat, in ps):

.. list-table::
   :header-rows: 1

   * - views
     - slow
     - fast
     - rows outside 5 ps
   * - before (bd35101)
     - -8.5 to +0.9
     - -8.2 to +1.6
     - 3 of 86
   * - after
     - -4.1 to +1.4
     - -2.7 to +3.5
     - 0 of 86

At the slow corner ``hready`` hold moves from -8.5 to +0.2 ps and ``scan_out`` setup from -5.1 to -4.1 ps
(now ``scan_out[9]``). At the fast corner ``haddr`` hold moves from -8.2 to 0.0 ps. Hold at the AHB-Lite
inputs and at ``out<h>_ready`` now agrees within 0.5 ps at both corners.

What stays open
~~~~~~~~~~~~~~~

- Setup at the AHB-Lite inputs and at ``out<h>_ready`` now reads 0.6 to 1.2 ps (slow) and 0.2 to 0.6 ps
  (fast) looser than flat timing, on the unsafe side, where it read -0.4 to +0.6 ps and -0.7 to +0.3 ps
  before. The two timers give the mux the same early delay (28.71 ps for ``hsel`` at the slow corner) but
  carry a different slew onto its output (16.23 ps flat, 19.79 ps in the layout tool), and the first tree
  buffer is 0.95 ps slower for it. The joint switching had offset this before. It was not traced further.
- ``scan_out`` setup at the fast corner reads up to 3.5 ps looser than flat timing (``scan_out[18]``),
  against 1.6 ps before. The top's netlist with the partitions' views gives +4.3 ps for the same port
  against flat timing, so the difference lies at the partition's boundary, and the mux term had hidden
  part of it. At ``scan_out[26]`` (slow) the partition's view and the top's wire from its pin arrive 2.5
  ps later than flat timing's path through the partition. Neither was traced further.
- The partition's views carried the joint switching at its lane mux in this section's figures, the
  likely source of ``lane<i>_data`` hold at -2.5 ps and ``lane<i>_rst_n`` recovery at -2.7 ps (slow) in
  the top's view. A probe rewrote the partition's views in a separate build folder with each input timed
  alone. Against the routed partition (``--level lane``) the range went from -3.4 to +0.4 ps to -0.3 to
  +1.1 ps (slow) and from -2.1 to +0.1 ps to -0.2 to +0.4 ps (fast). The partition's session now applies
  the setting after it has written the combined views that the top's layout flow reads, which stay byte
  for byte the same, so its hand-off view is timed this way too. Hand-off run 4 measures both levels'
  new views together.
- The arcs of ``scan_clk`` in the top's view are now timed with each input alone too, and are still not
  compared.
- The typical views were not rewritten. The view checks and ``make handoff`` were not rerun on the new
  views, and sign-off was not run. That sign-off agrees with flat timing here rests on its timer being
  OpenSTA-based, since OpenSTA has no joint switching.
