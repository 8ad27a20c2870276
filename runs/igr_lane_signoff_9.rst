igr_lane sign-off, run 9
========================

The partition's clock trees, rebuilt with the test clocks held idle in the mode that does not use them.

Cause
-----

Until run 8, ``scan_clk`` was an input with a 550 ps delay in functional mode and ``lane_clk`` one with
2,200 ps in shift mode. Both reach the lane clock mux, and from its output the timer carried that input
delay down the whole lane tree as a data arrival. The flow's balancing step reads the late arrival at
each register's clock pin, so it saw the lane tree at 919.7 ps and delayed the core tree at its root by
its limit of eight buffers::

    core tree delayed by 8 buffers: mean arrival 369.7 ps, lane tree 919.7 ps

The clock paths alone gave the lane tree 130 ps to 183 ps, so the core tree was about 190 ps late against
it, and the partition's 370 ps of core insertion pushed the top's flat core_clk insertion past its
600 ps limit: the top's tree builder delays the top's registers to the partition's model.

Fix
---

``scan_clk`` is held low by case analysis in functional mode and ``lane_clk`` in shift mode, as the
functional clocks are on a tester. The flow's shift merge and the partition's views release ``scan_clk``
again. With no repair buffering it as data any more, ``scan_clk`` gets its port buffer beside the mux,
as ``lane_clk`` does. The partition's limits lose the functional budget of ``scan_clk``, and its crossing
entry, which now matches nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (cfa78db)
     - run 9
   * - core tree delay buffers
     - 8
     - 2
   * - lane_clk insertion, slow (flow's report)
     - 903 to 910 ps (with the input delay)
     - 192 to 198 ps
   * - core_clk insertion, slow (flow's report)
     - 365 to 370 ps
     - 175 to 183 ps
   * - setup WNS, slow (sign-off)
     - +45.2 ps
     - +94.6 ps
   * - hold WNS, fast (sign-off)
     - +10.9 ps
     - +12.8 ps
   * - placed cells, cell area
     - 10,616, 1,775.9 um2
     - 9,700, 1,700.4 um2
   * - mutants caught, control
     - 96.7%, 100%
     - 96.7%, 100%
   * - static IR drop
     - 0.54%
     - 0.43%

Verdict::

    SIGNOFF PASS igr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

The run was made with ``--record``, which wrote its figures to ``runs/signoff.csv``. The one surviving
mutant is the same as in run 8 (the overflow term in the marker lock's take condition).
