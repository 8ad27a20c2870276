impost_igr routing, run 11
==========================

Routing run 10 with the hold repair of run impost_igr_hold_4: the tree step and global route mend only the
checks under their 10 ps margin, and the ECO step mends every check under 10 ps on the routed
parasitics. Floorplan, placement, clock tree and partition are those of routing run 10.

Cause
-----

The hold report of global route (run impost_igr_hold_4) found that the router's hold repair pads endpoints
that already meet the margin. That padding took 5,706 of global route's 6,381 hold buffers and most of the
tree step's, and it was also the only margin left for the hold that detailed routing and the ECO
step take. Without it and without a repair after routing, flat timing read +0.4 ps of core_clk hold at
the fast corner.

Changes
-------

* Tree step and global route: every repair call mends only the checks under the margin (commit 8af1f22).
* ECO step: hold repair to a 10 ps margin whenever the routed database's worst hold check is under it,
  before its detailed route, in the same way as its setup repair (commit f9d7ac3).

The run is ``make impost_igr_final`` at 4 threads, from routing run 10's placement, in its own build. The
clean clone's ``make signoff`` at b8d9199 placed the top again (its configuration file changed) and wrote
the same ``3_place.odb``, checksum for checksum.

Result
------

::

    [INFO RSZ-0032] Inserted 2222 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 1722 hold buffers.          (global route)
    [INFO DRT-0199]   Number of violations = 0.
    5_route: setup 35.6 ps, hold 6.7 ps, 0 electrical violations
    [INFO RSZ-0046] Found 36 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 50 hold buffers.
    5_4_eco: setup 35.6 ps, hold 10.2 ps, 0 electrical violations

.. list-table::
   :header-rows: 1

   * - figure
     - routing run 10
     - routing run 11
   * - hold buffers, tree step / global route / ECO step
     - 4,691 / 6,381 / 0 (11,072)
     - 2,225 / 1,722 / 50 (3,997)
   * - global route setup WNS (slow): core_clk, hclk, lane clocks
     - +18.3, +348.8, +318.2 ps
     - +20.6, +404.1, +318.2 ps
   * - global route overflow, first route / after repair
     - 7,125 / 6,122 tracks
     - 6,924 / 5,915 tracks
   * - cells and cell area after global route
     - 133,828, 21,416.1 um2
     - 126,199, 20,831.5 um2
   * - detailed route violations
     - 0
     - 0
   * - flat timing, core_clk setup (slow) / hold (fast)
     - +50.7 / +12.1 ps
     - +50.2 / +10.2 ps
   * - flat timing, hclk hold / lane clocks hold (fast), scan_clk hold in shift mode (fast)
     - +16.3 / +14.9 / +14.6 ps
     - +10.6 / +14.9 / +10.4 ps
   * - core_clk flat insertion / skew, slow and fast
     - 525.0 / 73.0 ps, 337.9 / 60.7 ps
     - 525.8 / 71.9 ps, 338.0 / 59.8 ps
   * - lane clocks flat insertion / skew, slow
     - 200.3 to 200.7 / 5.4 ps
     - 200.3 to 200.7 / 5.4 ps

The flat timing and clock figures are the project's own reports on this run's final netlist and
parasitics with the partition of igr_lane_signoff_18. The ``hclk`` figures of the integration notes (433.2 / 35.0 ps
slow, 281.9 / 24.1 ps fast) are the ``clock hclk`` lines of ``scripts/clock_report.tcl`` run alone on
the same files, since ``clock_report.py`` prints only the clocks that have limits. Sign-off's figures are in the record of its run.

What stays open
---------------

* The hold margin at the end is the ECO step's 10 ps, against 12.1 ps in routing run 10. Sign-off read
  0.7 ps less than flat timing there.
* The tree step's setup after its repair is 9.7 ps worse than in run 10 (on the known ``out0_ready`` port
  path), and is met again at global route.
* Detailed routing and the ECO step's reroute take about 10 ps of hold; the cause was not traced.
