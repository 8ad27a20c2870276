impost_igr sign-off, runs 3 and 4
=================================

Run 3 read the layout of routing run 5 (RTL of 69731ac) from a checkout of commit a009a8c, with every check
but the DRC deck (``--only``, ``-j 8``), after the partition's whole run at its own level
(igr_lane_signoff_11, PASS, same layout as run 10). Run 4 was the function checks alone
(``--only lock,design,bench,coverage,mutants``) on commit 1b797f6, whose testbench reaches more mutants.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, placement, coverage, crossings, equiv, rtl, grid, gatesim, macros, power, parasitics, corners
     - pass
   * - slack
     - pass: functional setup +37.9 ps (slow, ``u_land0.u_stream.stored[1]``), hold +5.6 ps (fast); shift setup +277.4 ps, hold +5.6 ps
   * - electrical
     - fail, ``port_buffers``: ``out0_data[241]``, ``out0_data[244]``, ``out0_data[372]`` and ``out0_valid`` meet logic with no buffer
   * - ir
     - fail, 2.52% on VDD and 3.17% on VSS::

           fail drop/VDD: 2.5213 % (at most 2), 17.6 mV at u_align0.u_deskew.u_regfile3.u_rf2 (336.004, 81.072)
           fail drop/VSS: 3.17 % (at most 2), 22.2 mV at u_align0.u_deskew.u_regfile0.u_rf2 (170.656, 80.304)
           note: static, with ideal supplies: VDD over its 65 pin shapes on M9; VSS over its 64 pin shapes on M9

   * - mutants (run 3, bench of a009a8c)
     - 22 of 30, control passed (on the pending list then)
   * - mutants (run 4, bench of 1b797f6)
     - pass: 26 of 30 (86.7%), control 18 of 20 (90%); lines 99.0%, branches 97.3%; twelve runs in 13.3 s

The drop fell from 4.27% to 3.17% on VSS with the four M9 straps a gap, and both rails now miss by about
the same at the register files above the partitions, where the flow's estimate (1.2%) shows no peak.

The timing audit (clocks, sdc, constrained, exceptions) then passed after 2 h 21 min, and routing, lvs and
levels passed too. Verdict::

    SIGNOFF FAIL impost_igr (not signed off): 25 passed; failed: electrical; open: mutants, ir, record;
    not applicable: frozen, antenna, rebuilt, faults; not run: drc
    figures: synth_cells=91784 cell_area_um2=23047 wire_length_um=3.0263e+06 power_mw=429.18
    setup_slack_ns=0.037909 hold_slack_ns=0.005597 exceptions=21 excepted_endpoints=7259

The electrical miss has a pending row since, and the mutant row was removed after run 4.

Unchecked
---------

The DRC deck was not run.
