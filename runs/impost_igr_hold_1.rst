impost_igr hold repair, report 1
================================

The top's tree step of routing run 8 (flow of f4715fc) inserts 20,110 hold buffers, and global route
10,205 more. This record sorts the tree step's share by endpoint group. The tree step was run again
from the placed database of routing run 8 with one change, a copy of the database written just before
timing repair (``4_1_pre_repair.odb``). It gave the same log as routing run 8 (6,605 endpoints found
with hold violations, 20,103, 2 and 5 hold buffers in the three rounds) and a database of the same size.

``make impost_igr_hold_report`` then ran ``flow/impost_igr/hold_report.tcl`` twice. The first session
times the database before repair at both corners, with the layout's merged constraints and the tree
step's placement estimate, and lists every hold check under the 10 ps repair margin, one line an
endpoint and corner and capturing clock. The second session reads ``4_1_cts.odb``, follows each hold
buffer forward through other hold buffers and any logic to its endpoints, and counts the buffer at the
endpoint whose check was worst before repair. A check whose launch or capture clock is scan_clk is
counted as shift mode.

Results
-------

.. list-table:: endpoints under the 10 ps margin before repair, each at its worst check (routing run 8)
   :header-rows: 1

   * - endpoint group
     - under the margin
     - below 0 ps
     - total negative slack
     - hold buffers traced to it
   * - macro inputs
     - 1,202
     - 1,103
     - -16,748.7 ps
     - 4,222 (5,305 with those whose endpoints met the margin before repair)
   * - scan inputs (SI)
     - 4,586
     - 2,092
     - -15,710.6 ps
     - 8,062 (12,291)
   * - ports
     - 102
     - 0
     - 0 ps
     - 278 (753)
   * - other registers
     - 546
     - 121
     - -1,146.8 ps
     - 857 (1,718)
   * - partition pins, clock-gate enables, synchronizers
     - 0
     - 0
     - 0 ps
     - 0

Every check under the margin is at the fast corner, except those of 199 scan inputs and 13 registers at
the slow one.
Of the 20,067 hold buffers left in the database, 6,648 reach only endpoints that met the margin before
repair. The setup repair that runs ahead of the hold repair resizes some 77,000 cells, which moves
those endpoints under the margin, so that share is not tied to a check of the report.

A scan input is checked in both modes with the same slack: after the test muxes scan_clk runs through
the same tree as core_clk, and the layout's constraints leave scan_en free, so core_clk also times the
QN to SI paths. Its buffers are counted in functional mode because that check comes first in the list.
The same holds for the memory inputs. The failing memory inputs are almost all on the 24 register
files, all 46 ``wdata_in`` pins each, down to -32.3 ps (``u_align0.u_deskew.u_regfile3.u_rf1``). The
16 SRAMs have 91 checks under the margin, down to -10.5 ps.

Cause and fix
-------------

The memory clock buffers did not lead the registers that drive them. Before repair each SRAM's clock
pin arrived 46 to 92 ps after the earliest of its driving registers' clock pins (slow corner, late
memory arrival against early register arrival), and each register file's 212 to 236 ps after its
earliest driver, which is a partition's clock pin. The hold check also compares the early-derated launch
with the late-derated memory clock, and the 5% derates open a gap of about 10% of the insertion (about
33 ps at the fast corner).

For this report the tree step was changed to move each memory's clock buffer, after its first hookup, to the tree net within
60 um of its clock pin that puts its clock nearest 20 ps ahead of its earliest driving register, but
not more than 85 ps ahead of the latest core_clk register. Each candidate net is tried and timed,
eight at most a memory. On the rebuilt tree step the memories came out between 497.5 and 531.1 ps (slow,
late) against a bound of 479.0 ps and a latest register of 564.0 ps, so no net within reach gave the
lead that was sought, and the buffers did not fall.

.. list-table:: hold buffers and slack, routing run 8 and the tree step with feeds by arrival
   :header-rows: 1

   * - figure
     - routing run 8
     - feeds by arrival
   * - hold buffers at the tree step
     - 20,110
     - 20,142
   * - endpoints that hold repair found at the tree step
     - 6,605
     - 6,615
   * - macro inputs under the margin, total negative slack
     - 1,202, -16,748.7 ps
     - 1,229, -16,412.3 ps
   * - scan inputs under the margin, total negative slack
     - 4,586, -15,710.6 ps
     - 4,590, -15,435.4 ps
   * - setup WNS at the tree step (core_clk, slow)
     - -33.0 ps, 3 endpoints
     - -35.1 ps, 12 endpoints
   * - hold WNS at the tree step (fast)
     - +10.0 ps (core_clk)
     - +2.8 ps (scan_clk)
   * - hold buffers at global route
     - 10,205
     - 16,333
   * - setup WNS at global route (core_clk, slow)
     - -35.8 ps, 3 endpoints
     - -7.7 ps, 2 endpoints
   * - hold WNS at global route (fast)
     - +7.9 ps (scan_clk)
     - -1.3 ps (scan_clk, 1 endpoint)

At global route the rebuilt run's last hold round found two endpoints, the first at
``u_land0.u_stream.stored[1]`` (-13.5 ps), and inserted 5,492 buffers before it ended at -1.4 ps with
hold still under the margin. The same endpoint was the last one left at the tree step of routing run 8.

Not done or not checked
-----------------------

- The scan inputs, the largest group (12,291 buffers), were not mended. The stitch orders each chain by
  location, so a hop between flops of two leaves with different arrivals costs hold buffers. A stitch
  that orders the flops of each stretch by clock arrival was not written.
- No constraint was changed.
- The flow's analysis applies the early and late derates to the whole clock path with no credit for
  the common part of the tree. Whether sign-off credits it was not checked.
- The memory feeds by arrival met neither the bound nor the buffer count, and were not taken beyond
  global route, so no clock report, detailed route or ECO stage was run on them.
- The report's per-check rows count an endpoint once at each corner and capturing clock, the totals
  once at its worst check. Buffers whose endpoints all met the margin before repair are counted apart.
