impost_igr outline, run 6
=========================

Routing the outline of 750 x 202.5 um (aspect 3.70, 151,875 um2, a whole number of rows), with the bank
read select and the counter chain of runs 3 and 4.

Runs
----

Routing run 9 used the flow of 7d6178e's working tree, with the tree step as in routing run 8. Its second
form, 9b, took the tree step's hold repairs at their cause (runs impost_igr_hold_1 and 2: register file
write clocks from the partitions' feeds, memory leads bounded, scan chains ordered along the clock tree),
the counter chain run from lane 7 to lane 0, and one M7 stripe per 23 um (33). A third form, with each
bank select region cut to a 4 um column in its channel, failed global route (``GRT-0116``), its crowding
over the SRAM row up from 2,969 to 15,090 in the congestion report.

.. list-table::
   :header-rows: 1

   * - figure
     - routing run 9
     - routing run 9b
   * - band's worst cut at placement
     - 87.4% (3,061 wires, x = 156.6 um)
     - 90.3% (3,161 wires, x = 158.1 um)
   * - placed core_clk setup WNS (endpoints)
     - -8.0 ps (2)
     - -46.0 ps (58)
   * - hold buffers, tree step / global route
     - 18,538 / 13,186
     - 6,315 / 7,327
   * - global route
     - 16% of the die over, peak 147% at (597.4, 86.6)
     - 15% over, peak 151% at (599.6, 86.6)
   * - setup WNS after global-route repair (flow)
     - -104.9 ps, a stream clock-gate enable
     - -108.3 ps (128 endpoints, -6.08 ns), the same enable
   * - detailed route, violations after each optimization pass
     - 78,115, 66,100, 37,021, 18,217, 18,626: stopped
     - 66,844, 47,865, 17,368, then 14,548 nine minutes into the fourth: stopped

Result
------

Neither run converged in detailed routing: routing run 8 on the frozen outline stood at 1,752 violations
after its fourth optimization pass and at 14 after its seventh, where run 9 stood at 18,217 and 18,626. The crowded places are the register file row
over lane 7, where the partitions' scan chains run east to their ports, and the SRAM row, where the bank
read words cross. Setup after the global route was also 105 ps short. The outline of about 4:1 stands as
an open item after these attempts, and the block keeps the frozen outline, with both changes and the hold
repairs at their cause (routing run 10).
