impost_igr sign-off, run 16
===========================

``signoff run signoff/impost_igr.toml -j 10 --record`` in the clean clone of sign-off run 14, brought to
commit ee51e3b, on routing run 13 (the top placed and routed again from synthesis of 2c303f8, with the
ECO step of 4e8991d). ``make signoff-checks`` ran beside it on the same build. The partition's inputs
did not change after 0bddb75, so make reused its layout and views, and its sign-off stands at
igr_lane_signoff_21, which the run's ``levels`` check reads. Sign-off run 15 had been started on sign-off
run 14's build at 647a022 and was stopped with its session before its last checks, so it has no record.

The RTL is that of sign-off run 14 with two faults of the function mended, each with a test that fails
on 647a022 and passes after the mend:

* The deskew: after a skew fault, a lane without a marker drops its next one only if its last marker
  is at least S/4 + 28 words old (5273f32). A lane that paused while its port was aligned, and then
  caught up, had locked its port out for good, since the leading lanes' markers expired without an
  event and the late lane's marker then faulted alone and marked them. Tests in ``skew_2x400`` and
  ``skew_4x200``.
* The tracking unit: a packet that would leave one word too many waiting is taken on trial and kept if
  the backlog has fallen by the row that finishes its first word (2c303f8). In a burst of rows in
  2x400G a 64-byte packet behind an 80-byte packet had been dropped. The depth-2 run plays
  ``short_2x400`` again, and ``odd_sizes`` plays the new case ``burst_2x400``.

Layout
------

Make placed and routed the top from the new netlist with the flow of sign-off run 14 (routing run 13).
The worst placed path is again the stream's fetch into its output register. After routing, one path
missed setup, and the ECO step's timing repair could not mend it::

    top placement, core_clk slow:  -93.1 ps, 8 endpoints (stream fetch to ring_data and out_data_n)
    [INFO RSZ-0032] Inserted 2151 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 2588 hold buffers.          (global route)
    5_route: setup -14.0 ps, hold 0.4 ps, 0 electrical violations
    Startpoint: out1_ready (input port clocked by core_clk)
    Endpoint: u_land1.u_stream.u_out_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
    [INFO RSZ-9930] The repair is taken back (WNS -13.599, TNS -13.6, area +0.0%): timed in full, it ended worse than it began.

The stream's output clock gate takes its clock about 300 ps ahead of the registers, from high in the
tree, and the placer had put it among the registers it gates, 104 um from the OR2 that makes its
enable from ``out1_ready`` and the stream's valid bit. The port's signal went 75 um to the OR2 and back
through two inverter pairs. The ECO step now copies the last logic cell ahead of any clock gate's
enable that misses setup next to the gate, takes each of its inputs from the nearest net of the same
value (here the port buffer's output), and takes out the buffers and inverters left without a load
(``flow/impost_igr/gate_enables.tcl``, commits 3b3d5ae and 4e8991d). A first version kept the input
after the inverter pair and ended at -0.4 ps::

    [INFO FLW-0791] u_land1.u_stream.u_out_gate.u_cell: enable logic remap38458 (OR2x6_ASAP7_75t_SL) copied from 104.2 um away, -14.0 ps, 2 buffers and inverters taken out
    5_4_eco: setup 12.7 ps, hold 10.1 ps, 0 electrical violations
    [INFO RSZ-0032] Inserted 139 hold buffers.           (ECO step)
    [INFO DRT-0199]   Number of violations = 0.

The top now has 4,878 hold buffers (6,833 in sign-off run 14's build).

Top
---

::

    OPEN  mutants      1 of 2 items passed, 3838 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: ...]
    OPEN  goals        2 of 4 items passed
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: ...]
            fail die_aspect/min: 2.9681 (at least 3.7) [open: ...]
    SIGNOFF OPEN impost_igr (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, ``levels`` reading the partition's PASS of igr_lane_signoff_21. The run read
the pending list at ee51e3b, with the mutants row giving this draw, so ``mutants`` is open and not
failed. The draw follows the RTL's text and the mends changed it: 24 of 30 are caught against 26. Of
the six survivors, one came with the trial admission, ``pick_ahead[p] == 0`` stuck at 0 in the
tracking unit's ``pick_keep`` (``rtl/igr_track.sv:230``), which changes nothing, since a place with
nothing ahead always meets ``pick_fits``. The other five are those of run 14 at their new lines, with
the deskew's ``port_locked[1]`` now at ``rtl/igr_deskew.sv:163`` and the end-item term at
``rtl/igr_track.sv:166``. The control draw caught 18 of 20: the partition sender's quiet count
increment, as in run 14, and ``near`` inverted in the admission of unit 3 in half 0
(``rtl/igr_track.sv:237``), which acts only when ``fits`` is 0 and unit 3 runs only in 8x100G, where
``fits`` is always 1. The control survivor of run 14 in the deskew's row check is caught.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_14 (a1396d0)
     - impost_igr_signoff_16 (this build)
   * - setup slow / hold fast, functional
     - +27.7 / +9.4 ps
     - +28.2 / +9.6 ps
   * - setup slow / hold fast, shift
     - +252.4 / +9.4 ps
     - +291.8 / +9.6 ps
   * - static drop, worse rail
     - 1.82%
     - 1.83%
   * - power by the workload (macros)
     - 427.8 mW (361.5 mW)
     - 430.5 mW (361.9 mW)
   * - cells: synthesized, counted by size, placed
     - 97,655, 97,420, 135,038
     - 100,060, 99,751, 136,397
   * - cell area, utilization
     - 21,707 um2, 47.1%
     - 22,013 um2, 47.3%
   * - mutants caught, all / control
     - 25 of 30 / 18 of 20
     - 24 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.5% / 98.1%
     - 99.5% / 98.2%
   * - testbench, 12 runs
     - 17.4 s
     - 33.2 s
   * - DRC deck, markers in rules that stock blocks break too
     - none, 273,583
     - none, 281,647

The testbench took 33.2 s beside the project's checks, CI and other runs, and 24.8 s in a
mutants-only run of 2c303f8 beside the layout. The pause test adds about 4.6 us of simulated time to
``skew_2x400`` and 5.7 us to ``skew_4x200``, and ``odd_sizes`` now simulates 24 us with
``burst_2x400``. The timing audit's checks ended 8,799 s into the run and the routing check 9,481 s
into it, with no violation.

Project checks
--------------

``make signoff-checks`` on the same build, beside the sign-off run::

    gray buses: PASS                     (88 buses; 195.2 / 66.7 ps slow, 95.7 / 33.6 ps fast)
    clocks: PASS                         (core_clk 547.2 / 83.3 ps slow, 359.2 / 76.7 ps fast)
    flat timing: PASS                    (four runs; core_clk setup +28.7 ps slow, hold +9.6 ps fast)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (17.9% top, 0.2% partition)
    datapath_band.horizontal_cut_share   0.758 at x 144.85 um (4047 wires, 5336 tracks)       max 0.7              FAIL
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.758)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency: 9580 words measured, 242 skipped, worst 11 cycles from the row's last word (13 from the block's own lane)
    depth2: igr_depth2_tb: PASS, impost_igr_tb: PASS (short_2x400 in line_rate_all at both depths)

As in run 14, the floorplan check's misses are the pending rows of the outline and of the band's cut,
which ``make signoff`` does not pass to it, so ``signoff-checks`` ends with an error. The band's worst
cut moved to x = 144.85 um and rose from 74.0% to 75.8%; the cut triage was not run on this build. The
top's SLVT share rose from 7.7% to 17.9%, within the 35% allowed; which stage added the SLVT cells was
not read. The latency run's odd-size case now also plays ``burst_2x400``: 277 of 9,580 words take 12
or 13 cycles counted from the block's own lane, and none more than 11 from the row's last word.

Hand-off views
--------------

``make handoff handoff-compare`` then ran in the same clone on this build (hand-off run 8), beside the
last checks of the sign-off run::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS
    tolerance 5.0 ps: 0 of 86 rows outside
    view against flat: PASS

The derated view lies within -1.8 to +2.0 ps of flat timing at the slow corner and -1.6 to +1.9 ps at
the fast corner, where ``scan_out`` setup is again the loosest on the unsafe side. The comparisons by
level (``make handoff-levels``) were not run.

CI
--

``.ci/run`` in a fresh clone of 337e03f with an empty home passed in 24 min 25 s, beside this sign-off
run at 10 threads. The top's function run with mutants was the longest step (1,465 s), and the depth-2
step, which plays ``short_2x400`` again, took 419 s.

Not run
-------

The partition's sign-off was not run again, since none of its inputs changed. The cut triage, the
hold reports, the comparisons by level of the hand-off views and a release run were not made on this
build. The pause test in 2x400G runs at ``AM_SPACING`` 256 only, and no proof covers the tracking
unit's trial admission (``tests/track_equiv/run.sh`` proves the unit with it switched off).

The pause test allows two deskew faults in the marker period of the pause (the overflow and the
paused lane's own late marker) and one in each later period, and the design can count two there. The
ECO step's message FLW-0791 gives the length of the buffer chain it walked, not the number of cells it
removed; here the two are equal (both inverters of the chain had no other load).
