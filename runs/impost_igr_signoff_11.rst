impost_igr sign-off, run 11
===========================

The sign-off of release 1.1: ``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
commit b8d9199. The clone's build held the layouts of release 1.0, which make rebuilt where their inputs
had changed: the partition's view stage (its script changed, and the views that the top reads came out
byte for byte the same) and the top from its floorplan (its configuration file changed). The placement
equals routing run 10's by checksum, and the final DEF, netlist and parasitics equal routing run 11's. The
sign-off command then ran on the partition (igr_lane_signoff_19) and on the top (this run), and the
project's checks after them.

A ``make signoff`` in the same clone at 0438d0d, on release 1.0's layout, was stopped during the top's
run, once the hold repair of routing run 11 was taken. Its partition run had passed.

The clone lies outside the project's parent folder, so both levels' ``lock`` check had nothing to compare
(N/A); ``signoff lock`` in the working tree reads LOCK PASS.

Partition
---------

::

    SIGNOFF PASS igr_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal igr_lane_signoff_18's: setup +107.2 ps (slow), hold +11.3 ps (fast), 7,890 cells
synthesized, 1,786.5 um2 of cells.

Top
---

::

    OPEN  goals        ...
            fail die_area_um2: 1.604e+05 (at most 1.4e+05) [open: routing run 10: 690 x 232.47 um = 160,404 um2 ...]
            fail die_aspect/min: 2.9681 (at least 3.7) [open: routing run 10: 690 / 232.47 = 2.97 ...]
    SIGNOFF OPEN impost_igr (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check but ``goals`` passed, and both of its misses are the outline's pending rows. The verdict is
OPEN, where run 10 read FAIL on the aspect's row, which named the goal without its item.

.. list-table::
   :header-rows: 1

   * - figure
     - impost_igr_signoff_10 (routing run 10)
     - impost_igr_signoff_11 (routing run 11)
   * - setup slow / hold fast, functional
     - +49.4 / +11.4 ps
     - +47.8 / +4.9 ps
   * - setup slow / hold fast, shift
     - +376.7 / +11.4 ps
     - +278.0 / +4.9 ps
   * - static drop, VDD / VSS
     - 1.78% / 1.84%
     - 1.78% / 1.84%
   * - power by the workload (macros)
     - 426.3 mW (361.0 mW)
     - 425.9 mW (361.0 mW)
   * - cells: synthesized, counted by size, placed
     - 94,587, 94,278, 135,077
     - 94,587, 94,278, 127,596
   * - cell area, utilization
     - 21,479 um2, 46.8%
     - 20,908 um2, 46.5%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 99.1% / 97.4%
     - 99.1% / 97.4%
   * - DRC deck on 332 of 1,656 windows, markers in rules that stock blocks break too
     - none, 267,873
     - none, 269,251

The worst hold check is at a memory input at the fast corner, in both modes::

    hold/func/FF 0.004858 ns (at least 0), u_land1.u_writer.bank_wd_n[1095]$_DFF_P_/QN to u_land1.g_bank[2].u_bank.u_ram0/wd_in[71]

The flow's ECO step repaired hold to 10 ps, and the project's flat timing read +10.2 ps at the fast
corner on the same netlists and parasitics; sign-off reads 5.3 ps less at this memory input. In run 10
the two differed by 0.7 ps. Where sign-off's memory check parts from the flow's was not traced. The
worst hold checks at the slow and typical corners read +27.3 ps and +16.7 ps, both on a scan hop
between two registers.

The top's run took 2 hours 8 minutes at 10 threads; the timing audit of both modes took most of it.

Project checks
--------------

::

    gray buses: PASS
    clocks: PASS
    flat timing: PASS                    (four runs: slow and fast, functional and shift)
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
``impost_igr:goals:die_aspect/min`` and ``check_floorplan``. Flat timing read core_clk setup +50.2 ps
(slow) and hold +10.2 ps (fast), scan_clk hold +10.4 ps (fast), as on routing run 11.

Release runs
------------

The partition's release run (``signoff run signoff/igr_lane.toml --release``, in a clean clone of
50dbfb6 on a copy of this build) passed: ``SIGNOFF PASS igr_lane: 26 passed``. The top's release run was
not made. A whole top run takes over two hours and one runs at a time, and its bars admit no open item,
so it would fail on the outline goals.
