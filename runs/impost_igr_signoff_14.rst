impost_igr sign-off, run 14
===========================

``make -j2 signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit 0bddb75 with an
empty build folder. The clone was brought to a1396d0 before the top's sign-off run began, which changes
only the top's testbench (the cut-transfer check of the ``reset_core`` run enables every lane again
before the stopped-clock check that follows it), and later to fa47328 for the pending list, the README
and CI. No input of either layout changed after 0bddb75. Make built both levels from synthesis to GDS,
ran the sign-off command on the partition (igr_lane_signoff_21) and on the top (this run), and ran the
project's checks beside the top's run.

The RTL is that of sign-off run 13 with six faults of the function mended: the partition's
configuration sender after a core reset (625ff4f), the elastic buffer's reset and the flush of a lane
whose clock stops (9e2d853), the deskew search (df85aaf), the life of a descriptor (e406888) and the
count of dropped packets (b0cd209). Each has a test that fails on 0e922d5 and passes on this RTL.

Layout
------

The same flow and floorplan as routing run 12 placed and routed the new netlists::

    partition: 7,908 cells synthesized, 10,701 placed; hold buffers 1,409 (tree), 130 (global route), 101 (ECO)
    top placement, core_clk slow:  -83.1 ps, 75 endpoints (stream fetch to out_data_n)
    [INFO RSZ-0032] Inserted 2954 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 3637 hold buffers.          (global route, then 3)
    [INFO RSZ-0032] Inserted 239 hold buffers.           (ECO step)
    setup slow  core_clk     wns_ps     13.6             (ECO step's last report)
    hold  fast  core_clk     wns_ps     10.2

Against routing run 12 the top has 6,833 hold buffers (4,104), a placed core_clk slack of -83.1 ps
(+3.0 ps) and an ECO-step setup slack of +13.6 ps (+31.8 ps). The datapath band's worst cut at
placement rose from 70.4% to 74.0% of its tracks (x = 201.35 um, 3,950 wires). The router finished
with no violation. The partition's worst setup check is now the carry of a lane error counter (``u_counters.u_am_loss``), at
+56.4 ps against +107.2 ps in igr_lane_signoff_20.

Partition
---------

::

    SIGNOFF PASS igr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - igr_lane_signoff_20 (c4ad018)
     - igr_lane_signoff_21 (this build)
   * - setup slow / hold fast
     - +107.2 / +11.3 ps
     - +56.4 / +13.2 ps
   * - cells synthesized / placed
     - 7,890 / 10,643
     - 7,908 / 10,701
   * - cell area, utilization
     - 1,786.5 um2, 57.8%
     - 1,798.1 um2, 58.3%
   * - static drop
     - 0.39%
     - 0.46%
   * - mutants caught, all / control
     - 96.7% / 100%
     - 96.7% / 100%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

Top
---

::

    FAIL  mutants      1 of 2 items passed, 2986 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    OPEN  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: ...]
            fail die_aspect/min: 2.9681 (at least 3.7) [open: ...]
    SIGNOFF FAIL impost_igr (not signed off): 26 passed; failed: mutants; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check but ``mutants`` and ``goals`` passed. The goals' misses are the outline's pending rows. The
mutant draw follows the RTL's text, so the mends changed it, and five of its 30 survive, one more than
the bar allows: the three of run 13 (``igr_track.sv:164``, ``igr_land.sv:73``, which
``formal/unit_depth/run.sh`` proves equivalent, and the partition sender's quiet time) and two that came
with the mends, ``port_locked[1]`` inverted in half 0's deskew and the first stage of a core-side
lane-reset synchronizer in ``u_lane1``'s elastic buffer stuck at 1. Both are equivalent by argument and
were left undecided by sign-off's own proof. The CI function run of 9927ef1 had drawn the same 30, and
the row ``impost_igr:mutants:all`` was added to the pending list while this run was going, after it had
read the list. A mutants-only run of the same sources with the row read the check as open. No whole
run has been made with it. The control draw caught 18 of 20. Its survivor 107, the partial-marker term
of half 1's row check, is caught by the word-slip check added at dcc92b1 after this run.

The run's folder was emptied by the next run, so the figures below come from its log and its
``--record`` lines.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_13 (c4ad018)
     - impost_igr_signoff_14 (this build)
   * - setup slow / hold fast, functional
     - +47.8 / +9.3 ps
     - +27.7 / +9.4 ps
   * - setup slow / hold fast, shift
     - +278.0 / +9.3 ps
     - +252.4 / +9.4 ps
   * - static drop, worse rail
     - 1.84%
     - 1.82%
   * - power by the workload (macros)
     - 425.9 mW (361.0 mW)
     - 427.8 mW (361.5 mW)
   * - cells: synthesized, counted by size, placed
     - 94,587, 94,278, 127,703
     - 97,655, 97,420, 135,038
   * - cell area, utilization
     - 20,916 um2, 46.5%
     - 21,707 um2, 47.1%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 25 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.3% / 97.6%
     - 99.5% / 98.1%
   * - testbench, 12 runs
     - 23.3 s
     - 17.4 s
   * - DRC deck, markers in rules that stock blocks break too
     - none, 269,253
     - none, 273,583

The last checks, those of the timing audit, ended 8,341 s into the run, which ran at 10 threads beside
the project's checks, the hand-off views, a CI run and other simulation runs.

Project checks
--------------

::

    gray buses: PASS                     (88 buses; 214.9 / 99.7 ps slow, 99.9 / 47.3 ps fast)
    clocks: PASS                         (core_clk 535.5 / 84.9 ps slow, 350.5 / 76.3 ps fast)
    flat timing: PASS                    (four runs; core_clk setup +28.9 ps slow, hold +9.4 ps fast)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (7.7% top, 0.2% partition)
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.740)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency ... worst 11 cycles from the row's last word (13 from the block's own lane)
    depth2: line rate 100% in 2x400G, 4x200G and 8x100G at DESC_DEPTH = 2, no drop

The floorplan check's misses are the pending rows of the outline goals and of the band's cut, and
``make signoff`` does not pass the pending list to it, so ``signoff-checks`` and with it ``make signoff``
end with an error. The latency run now also plays the two short-packet cases of the ``odd_sizes`` run:
7,931 words measured, 188 of them over 11 cycles from the block's own lane.

Hand-off views
--------------

``make handoff handoff-compare`` then ran in the same clone on this build (hand-off run 7), beside the
top's sign-off run::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS
    tolerance 5.0 ps: 0 of 86 rows outside
    view against flat: PASS

The top's view lies within -1.7 to +1.6 ps of flat timing at the slow corner and -2.3 to +3.9 ps at the
fast corner, where ``scan_out`` setup is the loosest on the unsafe side, as in hand-off runs 5 and 6
(+3.6 ps). The comparisons by level (``make handoff-levels``) were not run on this build.
