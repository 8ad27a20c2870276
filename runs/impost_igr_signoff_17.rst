impost_igr sign-off, run 17
===========================

``signoff run signoff/impost_igr.toml -j 10 --record`` in the clean clone of sign-off run 16, brought to
commit 8241d5f, on routing run 14 (the top placed and routed again from synthesis of 8241d5f, with the
flow and ECO step of 4e8991d). The partition's inputs did not change after 0bddb75, so make reused its
layout and views, and its sign-off stands at igr_lane_signoff_21, which the run's ``levels`` check
reads. A first start of this run at 13:02 was killed by the machine's memory limit about 20 minutes in,
with the project's checks, CI and a simulator build beside it; it has no record, and the run below was
started again at 13:25 with the project's checks alone beside it until they ended.

The RTL is that of sign-off run 16 with one fault of the function mended, with a test that fails on
d0b1f6d and passes after the mend:

* The tracking unit (8241d5f): a packet on trial whose first word leaves three words waiting is decided
  over the two cycles after that word's row instead of being dropped at once. It is kept in the first
  cycle that brings no word of it or ends it with a single word, and dropped if it ends with two words
  or the second cycle brings another word; a drop marks its first word's last FIFO entry with the drop
  flag and takes the write position back. In 2x400G, packets of 80 to 200 bytes at line rate had been
  dropped in bursts of rows that each ended two words. The depth-2 run plays the new cases
  ``mixed_2x400``, ``spaced_2x400`` and ``doubt_2x400`` (and builds ``DESC_DEPTH`` = 8 as well); on
  d0b1f6d they lose 2 to 11 packets a port, after the mend none.

Layout
------

``make impost_igr`` (22 min 16 s) placed and routed the top from the new netlist (routing run 14)::

    synthesis: 106160 cells, 30013 of them registers; SLVT share 0.063
    top placement, core_clk slow: -107.4 ps, 1904 endpoints (decoder block kinds through the tracking
        unit's entry selects into the block FIFO's data)
    [INFO RSZ-0032] Inserted 2267 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 6607 hold buffers.          (global route, 2451 endpoints under the margin)
    global route: setup -13.7 ps at u_land1.u_stream.u_out_gate.u_cell/ENA after repair
    5_route: setup 22.1 ps, hold 4.8 ps, 0 electrical violations
    [INFO RSZ-0032] Inserted 269 hold buffers.           (ECO step, first round)
    5_4_eco: setup 22.6 ps, hold 6.3 ps, 0 electrical violations
    [INFO RSZ-0032] Inserted 191 hold buffers.           (ECO step, second round)
    6_1_fill: setup 22.4 ps, hold 10.2 ps, 0 electrical violations
    [INFO DRT-0199]   Number of violations = 0.

Synthesis gave 6,100 cells more than for 2c303f8 (106,160 against 100,060), of which 54 are registers;
which logic took the rest was not read. The placed miss moved from the stream's fetch to the block
FIFO's data, whose selects now also follow the doubt's late drop; the tree step and global route
repaired it. The routed block met setup before the ECO step, so the ECO step copied no clock gate's
enable. Hold took 9,334 buffers against 4,878 in routing run 13, most of them at global route; the
cause was not traced.

Top
---

::

    OPEN  mutants      1 of 2 items passed, 3365 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: ...]
    PASS  slack        42 of 42 items passed
    SIGNOFF OPEN impost_igr (not signed off): 26 passed; open: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, ``levels`` reading the partition's PASS of igr_lane_signoff_21. The run read
the pending list at 8241d5f, whose mutants row gave sign-off run 16's draw, so ``mutants`` is open and
not failed; the row now gives this draw. The six survivors are those of run 16 at their new lines
(``rtl/igr_track.sv:247`` and ``:173``, ``rtl/igr_land.sv:79``, ``rtl/igr_deskew.sv:163``,
``rtl/igr_reset_sync.sv:12`` and ``u_lane1.u_cfg_send.quiet``), and sign-off proved a seventh, a
constant bit of unit 3's ``back_write``, equivalent. The control draw caught 17 of 20: the partition
sender's quiet count increment and ``near`` in unit 3, as in run 16, and ``!keeps`` stuck at 1 in
``defer`` of unit 1 in half 1 (``rtl/igr_track.sv:252``), which is equivalent since unit 1 runs only in
8x100G, where no packet goes on trial.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_16 (ee51e3b)
     - impost_igr_signoff_17 (this build)
   * - setup slow / hold fast, functional
     - +28.2 / +9.6 ps
     - +22.5 / +9.3 ps
   * - setup slow / hold fast, shift
     - +291.8 / +9.6 ps
     - +305.2 / +9.3 ps
   * - static drop, worse rail
     - 1.83%
     - 1.83%
   * - power by the workload (macros)
     - 430.5 mW (361.9 mW)
     - 431.9 mW (361.9 mW)
   * - cells: synthesized, counted by size, placed
     - 100,060, 99,751, 136,397
     - 106,112, 105,812, 149,168
   * - cell area, utilization
     - 22,013 um2, 47.3%
     - 22,849 um2, 47.8%
   * - mutants caught, all / control
     - 24 of 30 / 18 of 20
     - 24 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.5% / 98.2%
     - 99.3% / 98.1%
   * - DRC deck, markers in rules that stock blocks break too
     - none, 281,647
     - none, 279,693

The run took about 2 h 45 min (13:25 to 16:11). Sign-off's figure for RTL simulation of the twelve
bench runs is 22.3 s.

Project checks
--------------

``make signoff-checks`` on the same build (50 min, beside the first start and then this run)::

    gray buses: PASS                     (88 buses; 190.6 / 70.9 ps slow, 97.2 / 43.9 ps fast)
    clocks: PASS                         (core_clk 571.1 / 88.0 ps slow, 374.7 / 86.2 ps fast)
    flat timing: PASS                    (four runs; core_clk setup +22.5 ps slow, hold +9.3 ps fast;
                                          lane hold +14.2 ps fast; scan_clk hold +30.9 / +9.3 ps)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (14.8% top, 0.2% partition)
    datapath_band.horizontal_cut_share   0.755 at x 535.85 um (4031 wires, 5336 tracks)       max 0.7              FAIL
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.755)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency: 9599 words measured, 223 skipped, worst 11 cycles from the row's last word (14 from the block's own lane)
    depth2: igr_depth2_tb: PASS, igr_depth8_tb: PASS, impost_igr_tb: PASS

The floorplan check's misses are the pending rows of the outline and of the band's cut, which
``make signoff`` does not pass to it, so ``signoff-checks`` ends with an error. 331 of 9,599 words of
the odd-size run take 12 to 14 cycles counted from the block's own lane (277 of 9,580 took 12 or 13 in
sign-off run 16's build), and none more than 11 from the row's last word.

``+test=line_rate_skewed`` (``line_rate_all`` with ``spaced_2x400`` also played with the far end
100 ppm fast and lanes up to 30 ns apart) was run on the RTL of f4d3e80 and fails: one packet of 4,340
is dropped (port 0, packet 804). A trace of the tracking unit shows five rows in a run handing over 2,
1, 2, 1 and 2 words after a cycle with no word waiting, which leaves one word more than may wait; the
doubt drops the 131-byte packet whose end comes in the fifth row. It is a listed miss.

CI
--

``.ci/run`` in a fresh clone of 6125b42 with an empty home passed in 25 min 18 s, beside this sign-off
run at 10 threads. The top's function run with mutants was the longest step (1,518 s), and the depth-2
step, now three builds, took 343 s.

Not run
-------

The partition's sign-off was not run again, since none of its inputs changed. The hand-off views
(hand-off run 8 is on routing run 13), the cut triage, the hold reports and a release run were not made
on this build.
