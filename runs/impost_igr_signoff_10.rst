impost_igr sign-off, run 10
===========================

The sign-off of release 1.0: ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 9a70876 (build folder empty at the start). It rebuilt both levels from the committed files to GDS
and ran the sign-off command on the partition (igr_lane_signoff_18) and on the top (this run).

During the top's run the machine's disk filled for several minutes, from work beside it, while some of its
checks were writing. The top's run was stopped and started again as ``signoff run signoff/impost_igr.toml
-j 12 --record`` in the same clone, on the same build; the project's checks then ran as ``make -k
signoff-checks`` there. The layout is routing run 10: its final DEF, netlist and parasitics equal, by
checksum, those of the working build that the run record impost_igr_route_10 describes.

The clone lies outside the project's parent folder, so both levels' ``lock`` check had nothing to compare
(N/A); ``signoff lock`` in the working tree at the same commit reads LOCK PASS.

Partition
---------

::

    SIGNOFF PASS igr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The release run of the partition (``signoff run signoff/igr_lane.toml --release``, same clone) also passed:
``SIGNOFF PASS igr_lane: 26 passed``. Its figures equal igr_lane_signoff_17's: setup +107.2 ps (slow), hold
+11.3 ps (fast), 6.16 mW, 0.39% static drop, 57.8% placed utilization.

Top
---

::

    FAIL  goals        2 of 5 items passed, 0 s
            fail die_aspect/min: 2.9681 (at least 3.7)
            fail pending/die_aspect: nothing fails under the pending row impost_igr:goals:die_aspect: remove the row
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: routing run 10: 690 x 232.47 um = 160,404 um2 ...]
    SIGNOFF FAIL impost_igr (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check but ``goals`` passed: size, design, structure, bench, coverage, mutants (27 of 30, 18 of 20 in
control), gatesim, placement, equiv, rtl, crossings, macros, grid, power, ir, parasitics, electrical,
slack, corners, DRC (332 of 1,656 windows), LVS, routing, clocks, sdc, constrained, exceptions and levels.
``goals`` failed on the outline's area, which its pending row lists as open, and on its aspect, whose
pending row was keyed ``impost_igr:goals:die_aspect`` while the goal's item is ``die_aspect/min``; the
row matched nothing, and the aspect's miss read as unlisted. The row is corrected to the item's name. A
partial run on the same build (``--only bench,placement,goals,levels``) then reads both outline goals as
open; it is no sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_9 (routing run 8)
     - impost_igr_signoff_10 (routing run 10)
   * - setup slow / hold fast, functional
     - +27.1 / +8.3 ps
     - +49.4 / +11.4 ps
   * - setup slow / hold fast, shift
     - +220.1 / +8.3 ps
     - +376.7 / +11.4 ps
   * - static drop, VDD / VSS
     - 1.825% / 1.843%
     - 1.78% / 1.84%
   * - power by the workload (macros)
     - 430.3 mW (362.5 mW)
     - 426.3 mW (361.0 mW)
   * - cells: synthesized, counted by size, placed
     - 93,201, 92,963, 161,602
     - 94,587, 94,278, 135,077
   * - cell area, utilization
     - 23,751 um2, 46.0%
     - 21,479 um2, 46.8%
   * - mutants caught, all / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 97.3%
     - 99.1% / 97.4%
   * - bench, 12 runs
     - 10.5 s
     - 16.3 s
   * - DRC markers in rules that stock blocks break too
     - 310,579
     - 267,873

The whole run took 2 hours 40 minutes at 12 threads; the timing audit of both modes took most of it.

Project checks
--------------

::

    gray buses: PASS
    clocks: PASS
    flat timing: PASS                    (four runs: slow and fast, functional and shift)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (11.4% top, 0.1% partition)
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.704)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency ... worst 11 cycles from the row's last word (13 from the block's own lane)
    depth2: line rate 100% in 2x400G, 4x200G and 8x100G at DESC_DEPTH = 2, no drop

The floorplan check's misses are the pending rows ``impost_igr:goals:die_area_um2``,
``impost_igr:goals:die_aspect`` and ``check_floorplan``.
