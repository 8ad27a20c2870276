impost_igr hand-off, run 1
==========================

The first hand-off views of both levels, built by ``make handoff`` from the routed layouts of routing run 8
(impost_igr_route_8, flow of f4715fc) and of the partition's sign-off run igr_lane_signoff_16. The build was
a copy of the clean clone's build at f4715fc. The checkout was at a304373 with the hand-off rules and scripts
uncommitted in its working tree, and every stamp of the copied build matched the checkout's files, so
nothing of the layout was rebuilt. Each layout session ran at 4 threads.

Views
-----

The top's abstract and its timing views at the slow, typical and fast corners are new, each corner written
in a session of its own from the functional constraints without ``set_driving_cell``. The partition's views
are those of its flow, copied. The view check passed on both levels::

    M7: 30 reserved stripes, 31 obstructions
    slow view: 2311 pins, 31 without arcs (none reach a register: yes), clock tree min/max, largest in the
      table (ps): core_clk 466.2/585.0, hclk 434.4/577.7, lane0_clk 191.3/226.3, ...
    views of impost_igr: PASS

The 31 ports without arcs are the AHB-Lite inputs that the register slave does not decode and the tied
``hresp``. The manifest compared every input of the 20 stamps with the checkout and found them all equal.
The slow and fast SPEF files of each level have the same sum, since the kit's extraction has one model.

Timing view against flat timing
-------------------------------

``make handoff-compare`` times every port of the top twice under the same constraints: flat with both
levels' netlists and parasitics, as the project's flat timing reads them, and through the top's timing
view. Every port is constrained against every clock from the ideal edge with no driver and 4 fF on the
outputs, the clocks are asynchronous to each other, and the resets have no hold check, as in the
constraints that the view was written from. The flat design carries the functional derates (5% on cells
and wires, 10% on the memories). The view is timed once as written and once with the same 5% on its own
arcs, as the chip's timing will derate it. The test pins and clocks, held by case analysis, are left out.

The table gives the range of the view's slack less the flat slack over each class of ports (a negative
figure is a view tighter than the block).

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - count
     - slow, view
     - slow, derated view
     - fast, view
     - fast, derated view
   * - inputs to registers
     - setup
     - 1,136
     - -12.8 to -10.5 ps
     - -12.8 to -10.5 ps
     - -8.4 to -7.0 ps
     - -8.4 to -7.0 ps
   * - inputs to registers
     - hold
     - 1,136
     - -8.6 to -2.7 ps
     - -8.6 to -2.7 ps
     - -5.0 to -1.7 ps
     - -5.0 to -1.7 ps
   * - resets (recovery)
     - setup
     - 10
     - -12.8 to -10.7 ps
     - -12.8 to -10.7 ps
     - -7.6 to -7.1 ps
     - -7.6 to -7.1 ps
   * - registers to outputs
     - setup
     - 1,121
     - +28.7 to +84.4 ps
     - -6.2 to -1.0 ps
     - +16.9 to +48.1 ps
     - -3.0 to +4.1 ps
   * - registers to outputs
     - hold
     - 1,121
     - +17.6 to +74.3 ps
     - -14.5 to -10.4 ps
     - +6.0 to +39.4 ps
     - -12.4 to -6.3 ps

The check holds the derated view to 5 ps of flat timing and fails: 50 of the 86 rows of port groups lie
outside. Only one figure is on the unsafe side, ``scan_out[4]`` setup at the fast corner, 4.1 ps looser
in the view. The full table, by port group, is written to ``build/handoff/work/compare/table.rst``.

What differed
-------------

The view's clock-to-output arcs are nominal. Its setup and hold checks hold the derates, but the output
arcs do not, so the view as written is up to 84 ps looser than the block at the outputs. With the block's
5% applied to the view, as a chip's timing does, the outputs agree within the figures above.

The early clock arrival that the view assumes is about 11 ps (slow) and 7 ps (fast) earlier than that of
flat timing. Each check that the early clock sets reads tighter by that much: setup at the inputs and the
resets, where it captures, and hold at the outputs, where it launches. The checks that the late clock
sets (hold at the inputs, setup at the outputs) agree within 3 ps. A probe took the same flat comparison
at the slow corner in the layout tool, which wrote the view, instead of the timer of the project's
checks: there the inputs' hold agreed within 0.4 ps and the inputs' setup still differed by -13.0 to
-11.1 ps, and the two timers differed by 2.3 to 8.3 ps on hold at the inputs and within 3.5 ps elsewhere.
The hold figures at the inputs are therefore the two timers' difference, and the early clock's offset
comes from the view itself. A second probe wrote the slow view with ``test_mode`` held at 0 instead of
free, and gave the same figures to 0.1 ps, so the free test pins are not the cause. The offset inside the
view was not traced further.

The clock pins carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. At a slew of
0 ps the slow view gives ``core_clk`` 436.5 ps to 554.2 ps, against the flat clock report's 474.3 ps to
558.4 ps with a ``BUFx4_ASAP7_75t_R`` on the port (routing run 8), within the 600 ps that integration
balances against. Why the view's minimum lies 37.8 ps below the report's was not traced.

Not done or not met
-------------------

- The view misses the 5 ps tolerance against flat timing at both corners (above), tighter than the block
  everywhere but one scan output by 4.1 ps at the fast corner. It was left as it is.
- The view omits exceptions given with ``-through`` or ``-to``. In the functional constraints these are
  the crossings into synchronizers, the partitions' reset pins and the false paths that take the scan
  ports off the functional clocks. The view therefore times ``scan_in`` and ``scan_out`` against the
  functional clocks as well, which is tighter than the constraints. The comparison above leaves those
  false paths out on both sides, and found no port timed in one and not the other.
- The typical views were written and checked for their pins and arcs but not compared with flat timing,
  which has no typical corner in the project's checks.
- The partition's views were copied from its flow and not compared with flat timing here.
