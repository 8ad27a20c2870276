impost_igr routing, run 10
==========================

The top on the partition sized for 58%, with the frozen outline, the bank select and counter chain of runs
impost_igr_outline_3 and 4, and the tree step's hold repairs at their cause (runs impost_igr_hold_1 and 2).

Cause
-----

Routing run 8 was built on the partition placed at 67.4%, its band cut 80.5% of the tracks at placement,
and its tree step and global route added 20,110 and 10,205 hold buffers. The partition now measures
46.494 x 69.12 um, which takes 4.8 um more of the outline's height from the band (85.8 um against 90.1 um).
Outlines of about 4:1 did not route (runs impost_igr_outline_1 to 6), so the frozen outline stays.

Changes
-------

* Bank select as two kept partial words held in the channels of banks 1 and 2 of each half, counter read
  picked by field at each lane and chained from lane 7 to lane 0 (proved equal to 85a7810).
* Register file write clocks taken from their partition's clock net; SRAM feeds kept within 85 ps of the
  latest register, moved down their leaf where the net above was high in the tree (bank 6's ``u_ram0`` was
  at 327.5 ps on the first tree of this run and stopped the ECO stage's memory guard at 206.4 ps; it is at
  548.7 ps against the latest register's 577.2 ps now); scan chains ordered along the clock tree before
  repair.

The run is ``make impost_igr_cut impost_igr_final`` at 4 threads with the flow of 9a70876 in its own build
(``IGR_TOP_OUTLINE="690 232.47"``, which writes the same floorplan as the committed default).

Result
------

::

    [INFO RSZ-0032] Inserted 4689 hold buffers.          (tree step)
    [INFO RSZ-0032] Inserted 6381 hold buffers.          (global route)
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - routing run 8
     - routing run 10
   * - band's worst cut at placement, whole column
     - 80.5%, 86.3%
     - 70.4% (3,770 wires, x = 145.1 um), 71.4%
   * - placed core_clk setup WNS (endpoints)
     - -32.8 ps (3)
     - +3.0 ps (0)
   * - hold buffers, tree step / global route
     - 20,110 / 10,205
     - 4,691 / 6,381
   * - setup WNS after global-route repair (flow)
     - -35.8 ps
     - +18.2 ps
   * - detailed route, violations after the first optimization passes
     - 29,108, 7,704, 4,071, 1,752, 1,197, 108, 14
     - 23,018, 4,927, 2,468, 937, 617, 53, 18, 7, then 0
   * - flow setup slow / hold fast after routing, core_clk
     - +16.2 / +11.2 ps
     - +35.7 / +15.6 ps (scan_clk hold +7.8 ps)
   * - core_clk flat insertion / skew, slow and fast
     - 558.4 / 84.1 ps, 361.1 / 73.7 ps
     - 525.0 / 73.0 ps, 337.9 / 60.7 ps
   * - lane clocks flat insertion / skew, slow
     - 198.5 / 5.2 ps
     - 200.3 to 200.7 / 5.4 ps
   * - Gray buses, worst delay / worst spread
     - 246.0 / 120.4 ps
     - 197.6 ps (lane 0's BIP counter) / 79.7 ps (unit 3's packet counter)

The ECO stage's memory step found no memory clock more than 90 ps ahead of the latest register, and its
detour step found no net to take off. The figures are from this run's own reports and the project's clock
and Gray-bus reports on its final netlist and parasitics; sign-off's figures are in the record of the whole
sign-off run.
