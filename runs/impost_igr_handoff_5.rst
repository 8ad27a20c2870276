impost_igr hand-off, run 5
==========================

The hand-off views of routing run 12, whose top parasitics are OpenROAD's extraction of the final DEF
(extraction record 1). The top's timing views now read that SPEF, as flat timing does.

The run is ``make handoff HANDOFF_RUN="routing run 12"`` and then ``make handoff-compare handoff-levels``
in the clean clone of commit ac74f0e in which ``make signoff`` of routing run 12 ran (sign-off run 13),
on its build, beside that sign-off run. The views took 8 minutes and the comparisons 13, at 4 threads.

Result
------

::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS
    tolerance 5.0 ps: 0 of 86 rows outside
    view against flat: PASS

The manifest found every stamp's inputs equal to the checkout (``ac74f0e, 0 paths changed or new in the
working tree``). The Gray-bus report of this build is committed as ``runs/impost_igr_gray_bus_12.rst``:
all 88 buses meet 800 ps and 150 ps at both corners, the worst delay 178.2 ps (lane 1's BIP counter) and
the worst spread 74.6 ps (unit 3's packet counter), both at the slow corner.

Each level's view against its reference, the view derated as the chip derates it, less the reference,
over every port group, in ps:

.. list-table::
   :header-rows: 1

   * - comparison
     - slow
     - fast
     - rows outside 5 ps
   * - partition view against the routed partition (``--level lane``)
     - -0.3 to +1.1
     - -0.2 to +0.4
     - 0 of 64
   * - top netlist with the partition views against flat timing (``--subject hier``)
     - -2.0 to +1.8
     - -2.9 to +4.5
     - 0 of 86
   * - top view against that netlist (``--reference hier``)
     - -2.2 to +1.5
     - -1.1 to +0.7
     - 0 of 86
   * - top view against flat timing
     - -2.2 to +1.6
     - -2.5 to +3.6
     - 0 of 86

The partition's ranges equal hand-off run 4's, since the partition did not change. The ends of the top's
ranges moved by at most 0.2 ps, and the loosest row is again ``scan_out`` setup at the fast corner (+3.6 ps
against +3.5).

What stays open
---------------

* ``scan_out`` setup at the fast corner reads up to 3.6 ps looser than flat timing, on the unsafe side,
  and the top netlist with the partitions' views already gives +4.5 ps for it, so the difference lies at
  the partitions' boundary. It was not traced.
* The arcs of ``scan_clk`` come from the session with the test pins free and are not compared.
* The typical views were written but not compared, since flat timing has no typical corner.
