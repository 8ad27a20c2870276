impost_igr sign-off, runs 8 and 9
=================================

Both were made by ``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` in the clean clone that made
runs 6 and 7, after ``git pull``. Each call rebuilt what its commit changed and ran the partition's
whole sign-off first.

Run 8 (commit d6985ff, routing run 8 with the ECO's wire removal) was stopped about six minutes into
the top's sign-off, since the project's clock report on the same layout in the working build had found
core_clk's flat skew at 106.1 ps against 100 ps. The partition's run before it (igr_lane_signoff_15)
passed, as had igr_lane_signoff_14 at commit 3bec7cf, an earlier call stopped before its top build for
the ECO's slew fix.

Run 9 is the call at commit f4715fc, whose ECO stage also slows the memory clock buffers that lead the
latest register by more than 90 ps. It rebuilt the top from the ECO stage (the partition's layout and
views were unchanged), passed the partition (igr_lane_signoff_16, SIGNOFF PASS, 26 checks) and ran
the top's sign-off in 2 h 38 min. The clone's final DEF, netlist and SPEF are identical by checksum
to the working build's, on which ``make -k signoff-checks`` ran the project's checks.

Run 9 verdict::

    FAIL  mutants      1 of 2 items passed, 1465 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL impost_igr (not signed off): 28 passed; failed: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, placement, coverage, equiv, crossings, rtl, grid, gatesim, macros, power, routing, clocks, sdc, exceptions, parasitics, corners, levels, goals
     - pass; 92,963 cells (96,000 allowed) of 93,201 synthesized; twelve bench runs in 10.5 s; lines 99.1%, branches 97.3%; power 430.3 mW (macros 362.5 mW)
   * - constrained
     - pass, 19 of 19: the lane inputs are bounded by set_max_delay alone in shift mode
   * - drc
     - pass: no rule beyond a stock block's on 332 of 1,656 windows; 310,579 markers in 14 rules that stock blocks break too
   * - lvs
     - pass
   * - ir
     - pass: 1.825% on VDD (12.8 mV at ``u_align0.u_deskew.u_regfile2.u_rf1``), 1.843% on VSS (12.9 mV at ``u_align0.u_deskew.u_regfile0.u_rf2``)
   * - electrical
     - pass: worst slew 309.9 ps of 320 ps (``rebuffer34011/A``, slow), worst load 15.85 fF of 23.04 fF
   * - slack
     - pass: functional setup +27.1 ps (SS, ``out1_ready`` to the enable of ``u_land1.u_stream.u_out_gate``), hold +8.3 ps (FF); shift setup +220.1 ps, hold +8.3 ps
   * - mutants
     - fail: 25 of 30 caught (26 needed), control 18 of 20 (90%)
   * - record
     - figures written to ``runs/signoff.csv`` (``--record``)

Survivors of the drawn 30:

- 2, ``rtl/igr_track.sv`` line 176, ``!term_bytes[p]`` stuck at 0 at the fourth place of
  ``u_land0.g_unit[2]``. The term counts a packet end with no data ahead of it in the row. At the
  fourth place of a 200G unit that needs the first three blocks of a row invalid, and the reorder
  marks block 0 invalid only in a marker row and block 1 never (unit 2 reads places 2 and 3 of one
  port), so no input reaches it. The sign-off proof did not settle it in its time. The mutant came with
  the tracking unit's restructure (commit c914878). Applied by hand to places 1 to 3 of unit 2 in both halves
  at once, it passed every bench run; applied at every place of every unit, every run failed on the
  ``a_work_no_underflow`` assertion.
- 4, 5, 7 and 25 are run 7's. For 7 (``u_lane1.u_cfg_send.quiet`` inverted) a directed sweep in RTL
  simulation of 322 lane-reset timings against the handshake, with a lane-enable change in flight,
  ended with the new word every time on the mutant too, since the sender sends again a word whose
  input changed in the cycle of a start. That sweep was not added to the bench.

The pending list now holds ``impost_igr:mutants:all`` with this reason, so that a run reads the
verdict OPEN while the survivors stand.

After the run
-------------

The odd-size cases were regenerated at commit 8a5bf8a with a packet on every port whose bare terminate
is the first block after a marker row's markers. ``signoff run signoff/impost_igr.toml --only
bench,coverage,mutants -j 6`` on the working tree with those cases (RTL as in run 9) gave, as a partial
run and not a sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 25 of 25, twelve runs in 9.9 s
   * - coverage
     - lines 99.1%, branches 97.3%
   * - mutants
     - the same 30 drawn, 25 caught, the same five survivors; OPEN on the pending row

The latency test (``tests/latency/run.sh``) on the same cases measured 6,319 words of ``odd_sizes``,
worst 11 cycles from the row's last word and 13 from a word's own lane (118 words at 12 or 13). The
remaining checks of run 9 were not repeated on the new cases.
