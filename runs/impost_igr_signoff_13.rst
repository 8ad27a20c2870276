impost_igr sign-off, run 13
===========================

``make -j2 signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit c4ad018 with an
empty build folder. Make built both levels from synthesis to GDS, ran the sign-off command on the
partition (igr_lane_signoff_20) and on the top (this run), and ran the project's checks beside the top's
run. The first attempts stopped at once under ``-j2``: the partition's pin and scan scripts had no rule of
their own, the top's final-stage stamp read the partition's GDS before it was made, and the stock flow's
detailed route and fill ran side by side. Commits 5aa0757, 15a786a and c4ad018 order them.

The clone lies outside the project's parent folder, so both levels' ``lock`` check had nothing to compare
(N/A); ``signoff lock`` in the working tree reads LOCK PASS.

Layout
------

The rebuilt top is routing run 12's layout. Its steps added the same hold buffers, and the flow's reports
read the same figures::

    [INFO RSZ-0032] Inserted 2222 hold buffers.          (tree step, then 2 and 1)
    [INFO RSZ-0032] Inserted 1722 hold buffers.          (global route)
    [INFO RSZ-0046] Found 108 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 157 hold buffers.           (ECO step, first round)
    setup slow  core_clk     wns_ps     31.8             (ECO step's last report)
    hold  fast  core_clk     wns_ps     10.1

The checksums of routing run 12's DEF and netlist were not kept, so the two builds are compared by these
figures and by the project's flat, clock and Gray-bus reports, which read the same values to 0.1 ps.
The partition and the top took about 40 minutes from synthesis to GDS at 4 threads.

Partition
---------

::

    SIGNOFF PASS igr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal igr_lane_signoff_19's: setup +107.2 ps (slow), hold +11.3 ps (fast), 7,890 cells
synthesized, 1,786.5 um2 of cells, static drop 0.39%.

Top
---

::

    OPEN  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: routing runs 10 to 12 (one outline): 690 x 232.47 um = 160,404 um2 ...]
            fail die_aspect/min: 2.9681 (at least 3.7) [open: routing runs 10 to 12 (one outline): 690 / 232.47 = 2.97 ...]
    SIGNOFF OPEN impost_igr (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Every check but ``goals`` passed, and both of its misses are the outline's pending rows. The run took
3 hours 41 minutes at 10 threads. Its last checks waited on the timing audit of both modes, whose
sessions ran for about 2 hours 50 minutes, on a machine that also ran the project's checks, the
hand-off views, two CI runs and other work.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_11 (routing run 11)
     - impost_igr_signoff_13 (routing run 12)
   * - setup slow / hold fast, functional
     - +47.8 / +4.9 ps
     - +47.8 / +9.3 ps
   * - setup slow / hold fast, shift
     - +278.0 / +4.9 ps
     - +278.0 / +9.3 ps
   * - static drop, VDD / VSS
     - 1.78% / 1.84%
     - 1.78% / 1.84%
   * - power by the workload (macros)
     - 425.9 mW (361.0 mW)
     - 425.9 mW (361.0 mW)
   * - cells: synthesized, counted by size, placed
     - 94,587, 94,278, 127,596
     - 94,587, 94,278, 127,703
   * - cell area, utilization
     - 20,908 um2, 46.5%
     - 20,916 um2, 46.5%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 97.4%
     - 99.3% / 97.6%
   * - testbench, 12 runs
     - 12.9 s
     - 23.3 s
   * - DRC deck on 332 of 1,656 windows, markers in rules that stock blocks break too
     - none, 269,251
     - none, 269,253

The worst checks of its timing reports, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - 0.0478
     - 0.1724
     - 0.2473
     - 0.0297
     - 0.0176
     - 0.0093
   * - shift
     - 0.2780
     - 0.4475
     - 0.5353
     - 0.0297
     - 0.0176
     - 0.0093

The worst hold check is at a memory input, ``u_land0.u_writer.bank_wd_n[167]`` to
``u_land0.g_bank[0].u_bank.u_ram0/wd_in[167]``, at +9.3 ps, which equals the project's flat timing on the
same netlists and parasitics. Sign-off run 11 read +4.9 ps on routing run 11, 5.3 ps below the flat
timing of the layout tool's extraction, and the ECO step and final SPEF now use OpenROAD's extraction
(extraction record 1). The mutants are the draw of runs 11 and 12, with survivors 2, 5, 7, 95 and 99. The
lane-reset run's check of the lane enables (a8622f7) is part of this bench, which read lines and branches at 99.3% and 97.6% (99.1% and 97.4% in run 11). The
bench took 23.3 s beside the project's checks and other simulation runs.

Project checks
--------------

::

    gray buses: PASS
    clocks: PASS                         (core_clk 532.7 / 73.8 ps slow, 344.8 / 62.5 ps fast)
    flat timing: PASS                    (four runs; core_clk setup +47.2 ps slow, hold +9.3 ps fast)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (13.4% top, 0.1% partition)
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.704)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency ... worst 11 cycles from the row's last word (13 from the block's own lane)
    depth2: line rate 100% in 2x400G, 4x200G and 8x100G at DESC_DEPTH = 2, no drop

The floorplan check's misses are the pending rows ``impost_igr:goals:die_area_um2``,
``impost_igr:goals:die_aspect/min`` and ``check_floorplan``, so ``signoff-checks`` and with it
``make signoff`` end with an error. Every figure above equals routing run 12's.

Hand-off views
--------------

``make handoff handoff-compare`` then ran in the same clone on this build (hand-off run 6), beside the
top's sign-off run::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS                       (c4ad018, 0 paths changed or new in the working tree)
    tolerance 5.0 ps: 0 of 86 rows outside
    view against flat: PASS

The top's view lies within -2.2 to +1.6 ps of flat timing at the slow corner and -2.5 to +3.6 ps at the
fast corner, as in hand-off run 5, and the Gray-bus report reads 178.2 ps and 74.6 ps, as in
``runs/impost_igr_gray_bus_12.rst``. The comparisons by level (``make handoff-levels``) were not run on
this build.
