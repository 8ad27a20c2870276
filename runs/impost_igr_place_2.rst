impost_igr placement, run 2
===========================

The top with the functional constraints (``constraints/impost_igr.func.sdc`` of commit c01c06e),
synthesized from the working tree after commit 11fe2d1 (156,163 cells, 22,819 um2 of standard cells),
placed at the slow corner with the steering of run 1 and a band of 60 um and then 76 um. A third
placement at 76 um tried a denser M8 and M9 mesh and own M5 straps over the memories.

Band
----

At 60 um the band's worst cut was 79%, over the limit of 70%. At 76 um it fell to 68%, with 61%
between lanes 0 and 1, and global route left every gcell edge with free tracks::

    worst: x 507.14 um, 3219 wires over 4749 tracks (68%); M2 (69%), M4 (74%), M6 (58%)
    [INFO GRT-9010] 487 gcell edges exceed the adjusted capacity by 503 tracks; all have free tracks.

The band is set to 76 um, which makes the outline 690 um by 218.16 um.

Power grid
----------

The register files drew their supply through one M5 strap a net, since the top's 5.4 um strap pitch
over a 6.08 um macro leaves no more, and pdngen found 61 crossings of M4 pins and M5 straps where it
could not place a via (PDN-0110). With the partitions unloaded, the worst static drop was 11.5 mV on
VDD and 18.0 mV on VSS, at register files.

The first change gave the memories their own M5 straps (1.08 um pitch over the register files,
2.7 um over the SRAMs) within a 2 um halo, and doubled the M8 and M9 mesh. It failed: the halo left
the rows between register files without a via up (PDN-0257), and the average drop rose to 0.20 V.
Which of the two changes cut the grid off was not isolated. The kept change has the memories' own
straps with no halo, and the M8 and M9 mesh of run 1.

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
     - worst VSS drop
     - average VDD drop
   * - run 1 mesh, top straps over the memories
     - 23.3 mV at a partition (11.5 mV without)
     - 29.7 mV at a partition (18.0 mV without)
     - 0.20 mV
   * - memory straps with a halo, double mesh
     - 388 mV
     - 411 mV
     - 204 mV
   * - memory straps without a halo, run 1 mesh
     - 23.3 mV at a partition (8.4 mV at a cell)
     - 29.7 mV at a partition (13.5 mV at a cell)
     - 0.18 mV

The drops were computed by the router's power grid analysis at the slow corner's 0.63 V, fed along the
M9 straps, with each SRAM at 6 mW, each register file at 1.5 mW, each partition at an assumed 15 mW
and the cells at the analysis's default activity (8.0 mW by its power report). The limit at the top is 12.6 mV (2%).

Timing
------

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS / TNS (failing)
     - hold WNS
   * - core_clk
     - -149 ps / -1.354 ns (52)
     - +39 ps
   * - lane0_clk (worst lane)
     - +42 ps / 0
     - +142 ps
   * - hclk
     - +330 ps / 0
     - +6 ps

Twelve of the 52 failing endpoints are the lane scan inputs, whose ports stand on the east edge, up to
460 um from their partition, and are timed in functional mode with 450 ps of input delay. The
partition's timing model also subtracts its 177 ps internal clock insertion at ideal clocks, which a
balanced tree gives back::

    450.00  450.00 v input external delay
     18.93  468.93 v scan_in[2] (in)
    ...     8 repeaters
      5.48  926.70 v u_lane0/scan_in[2] (igr_lane)
   -177.20  822.80   clock network delay (ideal)
   -148.85   slack (VIOLATED)

The other failures are the 32-bit increments of the port counters (``u_port_counters``), three decode
to tracking paths and two deskew read enables, by logic depth.

Unchecked
---------

The analysis attaches each partition's power at a single node near its centre, which gives the
partitions' drop as a figure of the model rather than of the grid, and the 15 mW a partition is an
estimate until its own power run. Clocks were ideal, nothing was detail-routed, and the shift mode
was not timed.
