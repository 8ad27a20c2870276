impost_igr sign-off, runs 6 and 7
=================================

Both read the layout of routing run 7 (RTL of 69731ac), built by ``make signoff`` in a clean clone of
commit ef93754 (``SIGNOFF_THREADS=10``, ``SIGNOFF_FLAGS=--record``), with its build folder a link to a
new folder under ``/var/cache``. That call synthesized and laid out both levels from the committed files,
ran the partition's whole sign-off (igr_lane_signoff_12: SIGNOFF PASS, 26 checks, lock included) and
started the top's.

Run 6 is that first pass of the top. It was stopped after 76 minutes, since its ``ir`` and
``electrical`` checks had failed on nothing but their pending rows: the drop was 1.82% on VDD (12.8 mV
at ``u_align0.u_deskew.u_regfile2.u_rf1``) and 1.84% on VSS (12.9 mV at
``u_align1.u_deskew.u_regfile1.u_rf2``), and every output port had its buffer. Every check it had
finished besides those passed.

Run 7 is ``make signoff`` again in the same clone after ``git pull`` to commit e3186cf, which takes the
stale pending rows out and changes nothing that the flow reads, so nothing was rebuilt (``SIGNOFF_THREADS=12``): the partition's
whole sign-off again (igr_lane_signoff_13, PASS) and then the top's, then the project's checks.

Run 7 verdict::

    FAIL  constrained  18 of 19 items passed, 8587 s
            fail port_hold: 1064 ports are timed against a clock for setup, with hold cut (give an
            asynchronous one a set_max_delay): lane0_data[0], lane0_data[100], ...
    SIGNOFF FAIL impost_igr (not signed off): 28 passed; failed: constrained; not applicable: frozen,
    antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, placement, coverage, equiv, crossings, rtl, grid, gatesim, mutants, macros, power, routing, clocks, sdc, exceptions, levels, goals
     - pass; 91,533 cells (96,000 allowed); twelve bench runs in 15.3 s; lines 99.0%, branches 97.3%; mutants 26 of 30 (86.7%), control 18 of 20 (90%); power 429.0 mW (macros 362.3 mW)
   * - drc
     - pass: no rule beyond a stock block's on 332 of 1,656 windows; 303,610 markers in rules that stock blocks break too
   * - lvs
     - pass
   * - ir
     - pass: 1.824% on VDD (12.8 mV at ``u_align0.u_deskew.u_regfile2.u_rf1``), 1.841% on VSS (12.9 mV at ``u_align1.u_deskew.u_regfile1.u_rf2``)
   * - electrical
     - pass: every output port buffered; slew and capacitance within limits at every corner and mode
   * - slack
     - pass: functional setup +26.5 ps (SS, ``out0_ready`` to ``u_land0.u_stream.stored[1]``), hold +4.7 ps (FF); shift setup +224.4 ps, hold +4.7 ps
   * - constrained
     - fail, ``port_hold``: the shift constraints' hold exception on ``lane<i>_data`` and ``lane<i>_valid`` (commit 9d04cad) leaves those 1,064 ports timed for setup with hold cut
   * - record
     - figures written to ``runs/signoff.csv`` (``--record``)

The exception on the lane inputs was added because global route's hold repair had padded lane 0's inputs
against scan_clk in the first pass of routing run 7. The check asks for such ports to be bounded as
asynchronous in that mode, with a set_max_delay; that change was not made in this round.
