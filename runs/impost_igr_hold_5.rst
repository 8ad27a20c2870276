impost_igr hold repair, report 5
================================

Fast-corner hold of ``core_clk`` reads +10.1 ps in the global route's report and +0.1 ps in the ECO
step's report of the routed database on OpenROAD's extraction, before the step's repair. At the checks
near the margin the skew also grows between the placement estimate of the tree step and the global
route. This record traces both changes on the clean clone of commit c4ad018 (routing run 12's layout
rebuilt), which it read and did not change. Every figure is from the fast corner, in ps, with the
layout's constraints (``impost_igr.flow.sdc`` after the tree, so that ``core_clk`` also times the scan
inputs) unless a table says otherwise.

Cause
-----

Global route prices every net by the global router's wires, and these are longer than the routed wires
and lie on lower layers. The detailed router moves clock wires from M2 to M5 up to M6 and M7, which carry
about 40% less resistance per um than M4 and M5 and about 70% less than M2 and M3. Over the 3,461 nets of
the clock networks the global-route estimate holds 26% more capacitance and 26% more resistance from
driver to farthest load than the extraction, while the placement estimate is within 2% of it. The
data nets into the memories of ``u_land1`` are priced too heavily in the same way.

Between global route and the routed extraction the ``core_clk`` clocks arrive 38 to 47 ps earlier on
both sides of each check. That part mostly cancels, and the worst checks lose slack for two other
reasons. At the 20 worst memory write-data inputs, which are the worst routed checks, the data path is
8.5 ps faster on the extraction, and the extracted data nets alone give 8.1 of the 8.7 ps lost. At the
worst scan inputs the capture branch loses less delay than the launch branch, and the skew grows by
about 4 ps. This trace times the four worst memory inputs at 12 to 16 ps at global route, above the
10 ps margin of the repair there, so that repair had no reason to mend them.

Between placement and global route the same heavy clock estimate adds 36 ps to the capture clock and
26 ps to the launch clock at the registers near the margin, so the skew grows by 8.7 ps after pessimism
removal. The routed extraction gives 6.4 ps of it back. The growth is uneven because some branches got
global routes on M2 and M3. One example is the net from ``clkbuf_leaf_1__040905_`` to the stream
output's clock gate in ``u_land1``, with 59 um on M2 and M3 in the global route and under 1 um once
routed.

How the trace was made
----------------------

``flow/impost_igr/hold_trace.tcl`` times the same endpoints at three stages. The place stage reads
``4_cts.odb`` with the placement estimate, the grt stage reads ``5_1_grt.odb`` with the estimate from the
global routes in that database, and the route stage reads ``5_route.odb`` with ``eco/5_route.spef``. The
libraries of both corners and the constraints are loaded as the ECO step loads them. The stage named by
``TRACE_PICK`` writes the worst 300 endpoints of each of ``core_clk``, ``hclk`` and ``scan_clk``, and
each stage writes one line an endpoint with the path from the same startpoint taken apart. The launch
term is the launching clock at the register's clock pin, the data terms are the cell and wire delays
from there to the endpoint, and the capture term is the capturing clock at the endpoint. Trials on an
estimated stage read other wire values (``TRACE_RC_TCL``) or extracted parasitics of some nets over the
estimate (``TRACE_OVERLAY``). ``flow/impost_igr/hold_trace.py table`` averages the change of each term by
endpoint group, and ``nets`` and ``subset`` compare and cut SPEF files. The layout tool ran the Tcl
sessions, since OpenROAD cannot read its databases (``tools/README.rst``). Each session took about a
minute, and a whole trace about 7 minutes at 4 threads.

The two ends were first timed, in sessions that load as ``hold_trace.tcl`` does, against the flow's
reports.

.. list-table::
   :header-rows: 1

   * - worst fast hold
     - global route, this trace
     - flow's report (``grt_summary.txt``)
     - routed, this trace
     - ECO step's report (``5_route_summary.txt``)
   * - core_clk
     - +10.0
     - +10.1
     - +0.1
     - +0.1
   * - hclk
     - +9.8
     - +10.5
     - +10.2
     - +10.2
   * - scan_clk
     - +6.7
     - +10.1
     - +0.1
     - +0.1

The global route differs in hclk and scan_clk because the port delays follow the tree's mean arrival.
This trace works them out from its own session, and the flow's report used the SDC written at the tree
step. ``5_1_grt.odb`` and ``5_route.odb`` hold the same netlist (127,356 cells, 137,281 nets, 3,940
hold buffers each), and every traced path ran through the same cells at all three stages. With the
whole routed extraction read over the global-route estimate, the grt stage gave the route stage's
slack on every endpoint but the 28 output ports, which moved by up to 2.5 ps with the port delays.

Global route to routed extraction
---------------------------------

Worst 300 endpoints of each clock at the routed extraction, by stage and endpoint group. The skew is the
capture clock plus the pessimism removal less the launch clock, and ``hold_trace.py table`` gives::

    mean by stage, ps: slack / skew / data path
    group        clock         n                 place                   grt                 route
    macro        core_clk    150    13.6 / -2.3 / 69.3    13.8 / -0.3 / 71.5      9.9 / 0.4 / 68.3
    scan         core_clk     92    13.4 / 16.2 / 41.2    13.9 / 15.7 / 41.5    10.1 / 18.3 / 40.2
    port         core_clk      9    15.5 / 41.1 / 64.5    16.3 / 37.5 / 61.8     9.5 / 40.9 / 58.4
    register     core_clk     49    17.7 / 24.4 / 50.6    12.3 / 29.8 / 51.1    10.6 / 30.5 / 49.8

    mean change from grt to route, ps (skew = capture + crpr - launch; slack = data - skew - check)
    group        clock     paths           n   slack  launch  capture    crpr    skew  data_cell  data_wire   check  launch_wire  capture_wire
    macro        core_clk  all           150    -3.9   -42.1    -46.9     5.4     0.7       -2.2       -1.0     0.0         -0.5          -0.2
    scan         core_clk  all            92    -3.8   -39.6    -41.3     4.3     2.6       -1.2       -0.1    -0.1         -0.4          -0.3
    register     core_clk  all            49    -1.7   -37.9    -41.1     3.9     0.7       -1.2       -0.1    -0.3         -0.3          -0.3
    scan         hclk      all           271    -0.3   -56.7    -64.1     6.9    -0.5       -0.9       -0.0    -0.1         -0.4          -0.3

No partition pin, clock-gate enable or synchronizer is among these endpoints. The ``scan_clk`` rows
repeat the ``core_clk`` endpoints, since the merged constraints time the scan clock through the same
tree (280 of the 300 endpoints are the same), and are left out here.

The global route's database was then timed with the extraction of the clock nets alone, or of all
other nets alone, read over its estimate, and with per-layer values fitted to the extraction (below).
Mean slack of the endpoints that end worst at the routed extraction:

.. list-table::
   :header-rows: 1

   * - endpoints (core_clk)
     - global route
     - extracted clock nets
     - extracted data nets
     - fitted layer values
     - routed
   * - 4 memory inputs under 5 ps
     - 14.1
     - 12.6
     - 3.4
     - 10.3
     - 1.8
   * - 20 memory inputs under 8 ps
     - 14.8
     - 14.2
     - 6.7
     - 12.7
     - 6.1
   * - 9 scan inputs under 8 ps
     - 12.4
     - 8.1
     - 11.4
     - 10.7
     - 7.1
   * - all 150 memory inputs
     - 13.8
     - 12.7
     - 10.9
     - 13.0
     - 9.9
   * - all 92 scan inputs
     - 13.9
     - 11.4
     - 12.7
     - 13.0
     - 10.1

The worst routed check, ``u_land1.g_bank[2].u_bank.u_ram1/wd_in[249]``, falls from 15.4 to 0.1. The data
nets take 8.6 of that (the wire into the memory pin from 45.4 to 37.3 ps) and the clock nets 6.6 (skew
from 32.5 to 38.5). Over the 20 worst memory paths the data path is 8.5 ps faster, 4.2 ps of it on the
wire into the memory pin and 4.3 ps in cells that drive lighter loads. ``rebuffer16058`` (an
``INVx1``) on ``wd_in[112]`` drives 15.8 fF at global route and 9.4 fF routed, and its delay falls
from 35.5 to 23.7 ps.

Nets, from the SPEF that each estimate writes and from ``eco/5_route.spef`` (capacitance in fF,
resistance from the driver to the farthest load in ohm)::

    net                                place C       place R         grt C         grt R       route C       route R
    clknet_0__040905_                    20.84          2220         19.59          3061         16.81          1985
    clknet_2_0_0__040905_                29.36          1464         27.45          1950         21.00          1280
    clknet_leaf_1__040905_               18.96          1020         24.98          2547         20.18          1145
    clknet_3_1_0__035572_                29.34          1193         43.28          1857         35.04          1797
    net37495                             20.82          3908         26.30          2855         23.69          2522
    net16058                              4.92           944         10.76           972          4.37           567
    sum of 47 nets                       242.2         45388         313.8         43842         268.9         36018
    sum of 3461 nets                   19596.0       1609731       24544.9       2002994       19534.1       1586444

The 47 nets are the data nets of the 20 worst memory paths, and the 3,461 those of the clock networks.
The wires of some of them by layer, in um, from the global routes and the routed layout:

.. list-table::
   :header-rows: 1

   * - net
     - global route
     - routed
   * - ``clknet_2_0_0__040905_``
     - M4 144.8, M5 3.4, M6 39.9, M7 1.1
     - M4 1.4, M5 1.6, M6 179.0
   * - ``clknet_leaf_1__040905_``
     - M2 26.2, M3 33.1, M4 18.8, M5 47.9, M6 21.7
     - M5 7.7, M6 62.3, M7 67.7
   * - ``net37495`` (to ``wd_in[249]``)
     - M2 14.3, M4 43.3, M5 42.8, M6 24.5, M7 2.9
     - M2 4.7, M3 0.8, M4 45.1, M5 25.9, M6 28.8, M7 18.2
   * - ``net16058`` (to ``wd_in[112]``)
     - M4 1.7, M5 20.0, M6 2.3, M7 33.6
     - M2 0.1, M3 2.3, M5 6.2, M6 1.3, M7 18.8

Over the 3,344 nets that the database marks as clock nets the global routes put 26% of the length on M4
and 40% on M2 and M3, and the routed layout 20% on M4 and 24% on M2 and M3. M6 and M7 carry 23% of the
global-route length and 45% of the routed length. The global router works with a quarter of every
layer's tracks taken off (``fastroute.tcl``) and ended its first route with 6,924 tracks of overflow.

Resistance and capacitance per um of the extraction were fitted by least squares to the routed length
by layer and the via counts of the 3,287 clock nets with more than 1 um of wire. The resistance fit is
exact to 0.5 ohm. Capacitance scatters by about 1 fF a net with the neighbours, so its values are
rough.

.. list-table::
   :header-rows: 1

   * - layer
     - estimate, R (ohm/um)
     - extraction, R
     - estimate, C (fF/um)
     - extraction, C with coupling
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.177
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.107
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.164
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.125
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.192
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.123

The vias extract at the platform's values plus 0.4 ohm. Global route with values fitted on 4,166
sampled signal nets in place of the platform's (``rc_fit.tcl``, in the work folder) moved the 20 worst
memory inputs from 14.8 to 12.7, against 6.1 routed. The values per um account for about a quarter of
the drop, and the length and layers of the global routes for the rest. The layout tool's own estimate
from the platform's extraction rules moved the same endpoints the other way, to 19.9.

Placement to global route
-------------------------

Worst 300 endpoints of each clock at global route (the checks near the margin), timed at the three
stages by ``hold_trace.py table``::

    mean by stage, ps: slack / skew / data path
    group        clock         n                 place                   grt                 route
    macro        core_clk     38    11.5 / -9.9 / 59.5    11.5 / -9.2 / 60.2    10.0 / -8.7 / 59.3
    scan         core_clk     73    14.3 / 15.6 / 41.6    11.3 / 18.4 / 41.7    12.5 / 16.5 / 40.8
    register     core_clk    189    19.7 / 29.8 / 59.9    11.3 / 38.5 / 60.8    17.0 / 32.1 / 59.6
    register     hclk         56    20.4 / 13.0 / 42.4    15.9 / 16.6 / 41.9    17.9 / 14.1 / 41.1

    mean change from place to grt, ps (skew = capture + crpr - launch; slack = data - skew - check)
    group        clock     paths           n   slack  launch  capture    crpr    skew  data_cell  data_wire   check  launch_wire  capture_wire
    scan         core_clk  all            73    -3.0    27.4     32.6    -2.5     2.7        0.0        0.1     0.4          0.4           0.5
    register     core_clk  all           189    -8.5    25.7     36.1    -1.7     8.7        0.7        0.1     0.6          0.3           0.8
    register     hclk      all            56    -4.5    42.4     50.8    -4.7     3.7       -0.5       -0.1     0.3          0.6           0.7

The tree step's database, timed on the placement estimate with the global-route estimate of the clock
nets read over it, gives the global route's skew on every row but the ``scan_clk`` output ports (38.5
for the ``core_clk`` registers). The clock nets alone account for the change. The largest single loss
is ``u_land1.u_stream.out_data_n[437]$_DFF_P_/D``, from 34.2 to 11.6 with the skew from 23.6 to 47.9.
From their common buffer ``clkbuf_leaf_1__040905_`` the capture branch grew by 44 ps and the launch
branch by 19 ps. On the capture branch the stage of ``u_land1.u_stream.u_out_gate`` (the wire into it
and the gate) grew from 25.5 to 39.4 ps, and ``clkbuf_3_1_0__035572_`` and ``clkbuf_4_7__f__035572_``
each by 12 to 14 ps.

Commands
--------

``make impost_igr_hold_trace`` runs the first three sessions below (route, grt and place, endpoints
picked at the routed extraction) on the build and writes the first table of this record to
``build/impost_igr/hold_trace/table.txt``. It was seen to give the same table on the clean clone's build
in 2 minutes 42 seconds. The other sessions and trials were run by hand as listed.

The sessions ran from a work folder outside the repository, with the library lists, ``PLATFORM_DIR``,
``IMPOST_IGR_ROOT``, ``IMPOST_IGR_FLOW``, ``IMPOST_IGR_FLOW_SDC``, ``IGR_TOP_RESULTS`` and ``ECO`` set as
``IGR_TOP_ECO_ENV`` sets them, and ``TRACE_COUNT=300`` and ``TRACE_CLOCKS="core_clk hclk scan_clk"``.
``run_trace.sh`` in that folder runs the sessions in this order::

    TRACE_DIR=final_route TRACE_STAGE=route    <layout tool> -threads 4 -exit flow/impost_igr/hold_trace.tcl
    TRACE_DIR=final_route TRACE_STAGE=grt TRACE_SPEF=grt_estimate.spef     (same)
    TRACE_DIR=final_route TRACE_STAGE=place TRACE_SPEF=place_estimate.spef (same)
    hold_trace.py subset --nets final_route/clock_nets.txt --spef eco/5_route.spef --out route_clock_nets.spef [--others]
    TRACE_STAGE=grt TRACE_OVERLAY=route_clock_nets.spef TRACE_LABEL=grt_xclock  (and data nets, all nets, rc_fit.tcl)
    TRACE_DIR=final_grt TRACE_PICK=grt TRACE_STAGE=grt, then place, place with grt_clock_nets.spef, route
    hold_trace.py table --dir final_route
    hold_trace.py nets --nets NETS --spef place=place_estimate_fast.spef grt=grt_estimate_fast.spef route=eco/5_route.spef

``hold_trace.py`` was seen to stop with exit 1 on a dump line with a word in place of a number, on a
missing stage file, on listed endpoints missing at a stage, and on a net missing from a SPEF file.
``hold_trace.tcl`` stops with FLW-0811 when a stage that does not pick has no endpoint list.

Not done or not checked
-----------------------

- Only the worst 300 endpoints of each clock at the picking stage were traced. These were chosen for
  having lost slack, so their means overstate the change of a typical check.
- The global-route estimate is a full estimate in a new session, not the flow's incremental one after
  its last reroute. The route guide file was read in a trial and changed nothing, since the estimate
  takes the routes stored in the database.
- In the path reports the clock network lists only the buffer outputs, so each clock stage's delay
  holds the wire before it. The clock terms are split into launch and capture but not into cells and
  wires, and the ``launch_wire`` and ``capture_wire`` columns hold only the last wire.
- Lengths by layer are the router's report of each net, which for global routes adds one gcell to each
  wire. They show where the wires lie. The resistance and capacitance of the estimates come from the
  SPEF files that the estimates wrote and do not depend on them.
- The lengths by layer, the fits and the net lists of the examples were made by commands and scripts
  in a work folder outside the repository, not by the project's scripts, and cannot be rebuilt by make.
- Why the detailed router moves clock wires from the global route's M4 and M5 up to M6 and M7 was not
  traced.
- No change was tried in the flow. A clock estimate closer to the routed layers, a hold margin at global
  route that covers the memory inputs, and the tool's estimate from the extraction rules were not run
  as steps. The last was timed once and moved the memory inputs the wrong way.
- The slow corner, setup, the ECO step's two rounds and the final layout were not traced. The
  partitions' insides were not timed, and the lane clocks were not traced.
- The sign-off constraints alone (``constraints/impost_igr.func.sdc`` without the merged shift mode)
  were not used.
- The skew growth of about 15 ps was measured on routing run 10 (report 4). This build shows 8.7 ps on
  the registers near the margin, and the difference was not traced.
