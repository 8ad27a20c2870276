igr_lane sign-off, runs 4 to 8
==============================

Runs 4 to 7 follow the three open items of run 3 on the partition's layout, each rebuilt by ``make final-igr_lane`` from the commit before it. Run 7 passes every check.

Verdict of run 7 (commit 552665a)::

    SIGNOFF PASS igr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

Causes and fixes
----------------

Run 4 timed ``cfg_valid`` at its 450 ps input budget for the first time, and setup fell to 4.6 ps on ``cfg_am_spacing[1]`` through the compare with the word last sent into the sender's pending flag::

    Startpoint: cfg_am_spacing[1] (input port clocked by core_clk)
    Endpoint: u_cfg_send.pending$_DFFE_PP_
        0.0046   slack (MET)

The configuration pins are now registered at the partition's edge before the compare, for one more cycle of configuration latency. Run 4 also failed sdc because ``scan_clk``'s functional-mode input delay had no budget in the partition's limits, which now give it one.

Run 5 read a layout that a concurrent rebuild replaced under it, and its exception check found comments and paths that the run before had found, so its figures are not used. Run 6 found that the false paths from ``scan_clk`` in functional mode and from ``lane_clk`` in shift mode, added for the clock muxes' gating checks at the top, match no path in the partition::

    fail paths: 2 of 12 exceptions match no path in any mode: set_false_path at
    constraints/igr_lane.func.sdc:52, set_false_path at constraints/igr_lane.shift.sdc:41

They were removed from the partition's constraints, and run 7 passed. The testbench's four new runs (block-lock windows, overflow, configuration gate, shift clock) raised the mutation score to 29 of 30.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 7
   * - setup slack, slow corner
     - +96.4 ps
     - +56.3 ps
   * - hold slack, fast corner (shift)
     - +12.4 ps
     - +7.0 ps
   * - mutants caught
     - 76.7%
     - 96.7% (control logic 100%)
   * - line and branch coverage
     - passed
     - 100% and 100%
   * - cell area
     - 1,682 um2
     - 1,770 um2
   * - static IR drop
     - 0.39%
     - 0.46%
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - mean clock arrival, slow corner (core_clk, lane_clk)
     - not read
     - 342 ps, 167 ps

The setup slack is lower than run 3's because the configuration inputs are now timed. The mean clock arrival is sign-off's figure with the 5% late derate, not the insertion that the project's clock report measures from the top's pins.

Run 8 (commit cfa78db) follows the four-state run, which found the flags of lane_word unknown until the first word. The flags now have a register of their own, cleared while the buffer is empty. Its verdict::

    SIGNOFF PASS igr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    goals, faults, record

with setup +45.2 ps at the slow corner, hold +10.9 ps at the fast corner, 7,883 synthesized cells and 1,775.9 um2 of cells. These figures are the recorded ones.
