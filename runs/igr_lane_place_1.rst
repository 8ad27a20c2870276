igr_lane placement, run 1
=========================

The first run of the partition's RTL (working tree before commit c8c6177) through synthesis and
detailed placement at the slow corner, with scan flops swapped in, four chains stitched, clock gates on
``scan_en``, 5% derates and the plan's uncertainties. Clocks were ideal and nothing was routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - stage reached
     - detailed placement (``3_place.odb``)
   * - setup WNS / TNS, lane_clk
     - +54.9 ps / 0
   * - setup WNS / TNS, core_clk
     - +90.0 ps / 0
   * - hold WNS (ideal clocks)
     - -7.7 ps
   * - cells (flops)
     - 8,843 (2,556)
   * - cell area, utilization
     - 1,598.1 um2, 0.608 of 2,629.4 um2
   * - SLVT share
     - 0.2%

Paths
-----

Every one of the 20 worst lane_clk paths is a 32-bit binary increment of a Gray error counter
(``u_counters.u_bip.count[1]`` to ``count[31]``, then ``u_counters.u_hdr0`` and the others). Synthesis
built each increment as a ripple of 26 OR gates, about 34 ps each::

    0.0      ^ u_counters.u_bip.count[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    66.7     v u_counters.u_bip.count[1]$_SDFFE_PP0P_/QN
    105.8    v _08224_/Y (OR2x2_ASAP7_75t_L)
    ...      24 more OR2x2 and OR3x1 stages
    1082.4   v u_counters.u_bip.count[31]$_SDFFE_PP0P_/D
    1137.2   data required time, slack +54.9

The delay is in the logic, not in wires. Synthesis spends all slack on area, and its estimate had met
the clock with 11 ps to spare, so the ripple was its choice. This is a flow matter, not an RTL one.
The worst core_clk path ran from a synchronizer's second stage to ``scan_out[3]``, whose functional
budget is 700 ps.

Decision
--------

Synthesis now builds for a late cell derate of 1.10, 5% beyond the layout's, so that the increments
keep some margin after placement. The flow also left ``scan_in`` and ``scan_out`` without port buffers
(the stock port buffering passes over ports that drive nothing or are tied), which the electrical
check of sign-off requires, so the stitch now puts a buffer at each scan port. Run 2 has both.

Unchecked
---------

Hold at ideal clocks says nothing about the built tree. No global route was run, so congestion and
overflow are not known, and the shift mode was not timed in this run.
