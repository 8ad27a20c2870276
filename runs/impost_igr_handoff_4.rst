impost_igr hand-off, run 4
==========================

The hand-off views of the release layout, routing run 11, with the view fixes of hand-off run 3: the
functional clocks' arcs written with the clock muxes held in their functional state, and every gate input
timed on its own, at both levels.

The run is ``make -k handoff gray-bus-report handoff-compare handoff-levels HANDOFF_RUN="routing run 11"``
in a clean clone of commit 50dbfb6, on a copy of the build of the clean clone's ``make signoff`` at
b8d9199. The partition's view stage ran again, since its script changed, and wrote the views that the
top's layout reads byte for byte as before. The top's stages ran again from the floorplan, since the
copy's stamps name the other clone's paths, and gave the same final DEF, netlist and parasitics,
checksum for checksum, as routing run 11.

Result
------

::

    views of igr_lane: PASS
    views of impost_igr: PASS
    manifest: PASS
    tolerance 5.0 ps: 0 of 86 rows outside
    view against flat: PASS

The manifest found every stamp's inputs equal to the checkout (``v1.0-11-g50dbfb6, 0 paths changed or
new in the working tree``). The Gray-bus report of this build is committed as
``runs/impost_igr_gray_bus_11.rst``: all 88 buses meet 800 ps and 150 ps at both corners, the worst delay
180.9 ps (lane 1's BIP counter) and the worst spread 77.7 ps (unit 3's packet counter), both at the slow
corner.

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
     - -2.1 to +1.8
     - -2.8 to +4.3
     - 0 of 86
   * - top view against that netlist (``--reference hier``)
     - -1.8 to +1.4
     - -1.0 to +0.6
     - 0 of 86
   * - top view against flat timing
     - -2.0 to +1.6
     - -2.4 to +3.5
     - 0 of 86

.. list-table:: top view against flat timing
   :header-rows: 1

   * - figure
     - run 2 (routing run 10)
     - run 4 (routing run 11)
   * - rows outside 5 ps
     - 49 of 86
     - 0 of 86
   * - tightest, slow / fast
     - -15.4 ps / -11.5 ps
     - -2.0 ps (``lane<i>_rst_n`` recovery) / -2.4 ps (``scan_out`` hold)
   * - loosest, slow / fast
     - -1.9 ps / +1.2 ps
     - +1.6 ps / +3.5 ps (``scan_out`` setup)

What stays open
---------------

* ``scan_out`` setup at the fast corner reads up to 3.5 ps looser than flat timing, on the unsafe side,
  and the top netlist with the partitions' views already gives +4.3 ps for it, so the difference lies at
  the partitions' boundary. It was not traced.
* The arcs of ``scan_clk`` come from the session with the test pins free and are not compared, since the
  comparison times the functional mode only.
* The typical views were written but not compared, since flat timing has no typical corner.
