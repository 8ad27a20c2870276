impost_igr sign-off, run 12
===========================

The release run of release 1.1: ``signoff run signoff/impost_igr.toml --release -j 10`` in a clean clone
at the tag ``v1.1`` (7fbe963). The clone's build was made by ``make handoff`` at 50dbfb6, whose build
inputs the tag leaves unchanged. Its layout is routing run 11, the layout of sign-off run 11, equal by
checksum of DEF, netlist and parasitics. The run took 2 hours 27 minutes, much of it in the timing audit
of both modes, with other work on the machine beside it.

::

    FAIL  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: routing run 10: 690 x 232.47 um = 160,404 um2 ...]
            fail die_aspect/min: 2.9681 (at least 3.7) [open: routing run 10: 690 / 232.47 = 2.97 ...]
    SIGNOFF FAIL impost_igr (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars let nothing stand open, so the two outline goals that sign-off run 11 read as open fail
here. Every other check passed: size, structure, placement, design, bench, coverage, equiv, crossings,
rtl, grid, gatesim, power, parasitics, electrical, slack, corners, macros, IR drop, mutants (27 of 30,
18 of 20 in control), routing, DRC (332 of 1,656 windows), LVS, exceptions, clocks, sdc, constrained,
levels and record. Its figures equal sign-off run 11's: setup +47.8 ps (slow), hold +4.9 ps (fast),
425.9 mW, 127,596 cells placed, 20,908 um2 of cells.

The clone lies outside the project's parent folder, so ``lock`` had nothing to compare (N/A).
