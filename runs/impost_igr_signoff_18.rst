impost_igr sign-off, run 18
===========================

``signoff run signoff/impost_igr.toml -j 10 --record`` in a clean clone at commit 80437be, on routing
run 16 (the top placed and routed from synthesis of 80437be with the flow of 4e8991d), started at 23:27.
The machine's memory limit killed the command about 80 minutes in, while CI ran beside it, so the run
has no verdict, record or report; what it printed before then is below. The machine was
new, so make built the partition again from its inputs, unchanged since 0bddb75, before the top. Its
sign-off stands at igr_lane_signoff_21; whether the rebuilt layout equals the signed-off one was not
compared, since the run's ``levels`` check, which reads it, did not report.

The RTL is that of sign-off run 17 with one fault of the function mended, with tests that fail on
f1b8858 and pass after the mend:

* The tracking unit (1fe9096, da9ada3, 80437be). A row that would drop a packet on trial or in doubt is
  held for a cycle in a copy of the decoder's row and taken again, while the realigner finishes a word,
  so the packet is kept. Packets of 65 to 79 and 129 bytes, which may run below line rate, are not held,
  and such a packet that ends in doubt is dropped rather than kept. A cycle of doubt that brings no word
  of the packet passes the decision to the second cycle. On f1b8858, ``line_rate_skewed`` lost one
  packet of ``spaced_2x400``, the new case ``quartet_2x400`` (110, 134, 133 and 133 bytes at every
  offset) lost 3 and 5 packets aligned and 2 and 2 in each skewed play, at all three depths, and the
  latency test's odd-size run had a word at 14 cycles from its own lane. After the mend the depth-2 run
  passes at ``DESC_DEPTH`` = 2, 4 and 8 (project checks below; 17 rows held, counted by a diagnostic print
  in a copy of the RTL of 1fe9096), and the odd-size run is at worst 11 cycles
  from the row's last word and 13 from the word's own lane.

The hold costs a cycle of latency where it acts, with aligned lanes too. The latency test's new run of
the aligned mixes (``line_rate_aligned``) has 3 words of 32,764 at 12 cycles from their row's last
word, each in a row held in ``quartet_2x400``, and fails. In those runs five rows finish eight words
after an idle cycle of the realigner, which takes four of them in those cycles, one more than the three
that may wait, so no admission can keep every packet and every word within 11 cycles there. It is a listed miss.

Layout
------

Routing run 15 placed and routed the netlist of da9ada3 (the same RTL as 5e61559) and missed setup::

    top placement, core_clk slow: -150.4 ps (the stream's fetch into its output words; the decoder's
        block kinds through the tracking unit into the block FIFO's data at -149.5 ps)
    [INFO RSZ-0032] Inserted 5860 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 2180 hold buffers.          (global route)
    5_route: core_clk setup -12.8 ps, 26 endpoints (the hold register through the block-kind select
        and the admission into the block FIFO's data and row clock gates)
    5_4_eco: setup -67.3 ps, 99 endpoints, after enable copies of the row clock gates
    6_1_fill: setup -77.1 ps, 102 endpoints; hold +10.1 ps; band cut 78.8% at x = 188.35 um

The ECO step's enable copies made setup worse, so the run was not taken further. Commit 80437be gives
the data its own copy of the hold register, so the select of the block kinds drives 57 loads and not
569, and forms the FIFO mark as ``late && (held row, halt or slow size)``, which equals
``late && !hold`` and keeps the hold out of the FIFO's write enables. ``make impost_igr`` then placed and
routed the top again (routing run 16)::

    synthesis: 108435 cells, 32317 of them registers; SLVT share 0.033
    top placement, core_clk slow: -122.5 ps (the stream's fetch; the tracking unit's hold register
        into its write position at -121.9 ps)
    [INFO RSZ-0032] Inserted 3973 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 2703 hold buffers.          (global route)
    global route: setup +13.1 ps after repair
    5_route: setup -17.7 ps, 1 endpoint (out0_ready into the stream's output gate), hold +1.5 ps
    [INFO FLW-0791] u_land0.u_stream.u_out_gate.u_cell: enable logic remap42316 (NAND2x2_ASAP7_75t_SL)
        copied from 139.7 um away, -17.7 ps, 3 buffers and inverters taken out
    [INFO RSZ-0032] Inserted 90 hold buffers.            (ECO step, first round)
    5_4_eco: setup +12.2 ps, hold +10.1 ps
    6_1_fill: setup +12.2 ps, hold +10.1 ps (second round: nothing to repair)
    [INFO DRT-0199]   Number of violations = 0.
    band cut at placement: 75.2% at x = 188.35 um (4015 wires of 5336 tracks)

Synthesis grew by 2,275 cells over routing run 14, 2,304 of them registers, the row copies of the four
units of each half. Hold took 6,766 buffers against 9,334 in routing run 14.

Top
---

::

    PASS  design       14 of 14 items passed, 42 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  crossings    10 of 10 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 456 s
    PASS  rtl          6 of 6 items passed, 856 s
    PASS  coverage     3 of 3 items passed, 1002 s
    PASS  bench        25 of 25 items passed, 1090 s
    PASS  grid         7 of 7 items passed, 1732 s
    PASS  electrical   13 of 13 items passed, 2545 s
    PASS  parasitics   3 of 3 items passed, 2549 s
    PASS  slack        42 of 42 items passed, 2555 s
    PASS  corners      11 of 11 items passed, 2556 s
    PASS  gatesim      24 of 24 items passed, 2602 s
    PASS  power        12 of 12 items passed, 2647 s
    PASS  macros       15 of 15 items passed, 2729 s
    PASS  ir           2 of 2 items passed, 3241 s
    OPEN  mutants      1 of 2 items passed, 3765 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: ...]
    PASS  drc          3 of 3 items passed, 3920 s
            note: 279950 markers lie in 17 rules that stock blocks break too, and are not judged

The kernel's log shows a Python process of 12 GB killed for memory at about 00:48, while CI's simulator
builds ran beside the run; the command printed nothing after that and was gone. ``routing``,
``lvs``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels`` and ``goals`` did not report.
The timing audits that the command had started ran on without it until 02:15 (functional) and about
02:47 (shift); their output was not read. The figures of the passed checks were not printed, so the
README keeps sign-off run 17's figures for them, named as such.

The mutant draw follows the RTL's text. Six of 30 survive (``rtl/igr_track.sv:423`` and ``:295``,
``rtl/igr_land.sv:79``, ``rtl/igr_deskew.sv:163``, ``rtl/igr_reset_sync.sv:12`` and
``u_lane1.u_cfg_send.quiet``), each equivalent (the pending row gives the reasons); the one at ``:423``
is the constant that sign-off run 17 proved equivalent at its earlier line, and the end-item term at
``rtl/igr_track.sv:173`` of run 17 is caught in this draw. The control draw caught 17 of 20, with the
same three survivors at their new lines. ``formal/unit_depth/run.sh``, which proves survivor
``rtl/igr_land.sv:79`` equivalent, gave no verdict within its limit of 1,200 s on this RTL; run alone
without the limit, the bound was proved in 3,644 s and the bound of zero failed in 2 s, and the limit is
now 5,400 s.

Afterwards, with the machine to itself, ``signoff run signoff/impost_igr.toml --only
routing,lvs,clocks,levels,goals -j 8`` ran on the same build in a folder of its own from 02:47::

    PASS  lvs          7 of 7 items passed, 2296 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

``routing``, ``clocks``, ``levels`` and ``goals`` had not reported by 03:50, while the timing audits ran
again; they were left running at the session's end and have no result here.

Project checks
--------------

``make signoff-checks`` on the same build (23:27 to 00:35, beside the sign-off run)::

    gray buses: PASS                     (88 buses; 228.2 / 101.5 ps slow, 114.1 / 49.7 ps fast)
    clocks: PASS                         (core_clk 542.7 / 84.5 ps slow, 351.9 / 59.3 ps fast)
    flat timing: PASS                    (four runs; core_clk setup +12.4 ps slow, hold +9.6 ps fast;
                                          lane hold +14.2 ps fast; scan_clk hold +28.0 / +9.6 ps)
    shift input ends: PASS
    shift crossing ends: PASS (2361 pins)
    scan enable ties: PASS               (both levels)
    slvt share: PASS                     (17.5% top, 0.2% partition)
    datapath_band.horizontal_cut_share   0.752 at x 188.35 um (4015 wires, 5336 tracks)       max 0.7              FAIL
    CHECK FAIL                           (floorplan: outline area and aspect, band cut 0.752)
    fourstate: PASS                      (seeds 1 and 2, both levels)
    scan: PASS                           (seeds 1 and 2, 4 and 40 chains)
    odd_sizes: latency: 9583 words measured, 239 skipped, worst 11 cycles from the row's last word (13 from the block's own lane)
    line_rate_aligned: latency: 32764 words measured, 0 skipped, worst 12 cycles from the row's last word (13 from the block's own lane)
    line_rate_aligned: FAIL
    depth2: igr_depth2_tb: PASS, igr_depth8_tb: PASS, impost_igr_tb: PASS

The floorplan check's misses are the pending rows of the outline and of the band's cut. The latency
test's run of the aligned mixes fails on 3 words at 12 cycles, the listed miss described above.

Tests of the new assertions
---------------------------

Each assertion added with the hold was run against a copy of the RTL with a fault put in, in the top's
testbench (``skew_2x400``, or ``odd_sizes`` where the fault needs a packet of 65 to 79 bytes):

.. list-table::
   :header-rows: 1

   * - fault
     - first assertion to fail
   * - the mark taken as ``late`` alone
     - ``a_veto_not_held``
   * - the data copy of the hold register never set
     - ``a_held_copies``
   * - a hold also of a start with nothing waiting
     - ``a_held_gains``
   * - a hold also of a 65- to 79-byte packet in doubt, the mark left to match
     - ``a_held_kept``
   * - the mark a cycle late
     - ``a_veto_not_held`` (meant for ``a_veto_unread``, which was not seen to fail)

``a_doubt_backlog`` was not tried. The last two faults need a packet of 65 to 79 bytes in doubt, which
``skew_2x400`` does not play, so they ran ``odd_sizes``.

CI
--

``.ci/run`` in a fresh clone of db37c7d with an empty home passed in 34 min 59 s, beside this sign-off
run at 10 threads: the top's function run with mutants took 2,089 s and the depth-2 step 837 s.

Not run
-------

The partition's sign-off was not run again, since none of its inputs changed. The hand-off views, the
cut triage, the hold reports and a release run were not made on this build. No whole sign-off run
followed the killed one in this session.
