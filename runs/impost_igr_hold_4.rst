impost_igr hold repair, report 4
================================

The top of routing run 10 inserts 4,691 hold buffers at the tree step and 6,381 at global route. This
record sorts the global route's buffers as report 3 sorted the tree step's, and finds why most of the
buffers of both steps go to endpoints that met the 10 ps repair margin before repair. Everything below
was read from the databases and logs of routing run 10 (flow of 9a70876, partition views of partition
sign-off run 18), with the report scripts of commit f9d7ac3, at 4 threads.

How the reports were made
-------------------------

``make impost_igr_grt_hold_report`` runs ``flow/impost_igr/hold_report.tcl`` in four sessions, and
``make impost_igr_hold_report`` in three. Both were run with ``-o`` on the build's ``cts.done`` and
``grt.done``, so that no stage was built again.

.. list-table::
   :header-rows: 1

   * - session
     - database
     - what it does
   * - ``cts violations``
     - ``4_1_pre_repair.odb``
     - the tree step's hold checks under the margin before repair (as in report 3)
   * - ``cts buffers``
     - ``4_1_cts.odb``
     - the tree step's hold buffers traced to their endpoints and grouped
   * - ``cts order``
     - ``4_1_pre_repair.odb``
     - setup repair alone, then hold repair alone, with the slack of the endpoints behind the buffers that no check under the margin explains, before, between and after
   * - ``grt violations``
     - ``4_cts.odb``
     - global route as the stock flow's step runs it, up to its timing repair, then the hold checks under the margin, then the flow's repair as a check
   * - ``grt shift``
     - ``4_cts.odb``
     - the same checks timed on global-route parasitics and on the placement estimate of the same netlist
   * - ``grt buffers``
     - ``5_1_grt.odb``
     - the hold buffers that are not in ``4_cts.odb``, traced to their endpoints and grouped
   * - ``grt order``
     - ``4_cts.odb``
     - as ``cts order``, on the reproduced global route

The reproduced global route reads the libraries in the stock flow's order and takes the layer adjustments
from the database. It matched the flow in every count that was compared: 3,134,657 um of wire and the
same overflow on every iteration, 300 cells resized and 212 buffers by the design repair, the setup repair
from -79.218 ps on 57 endpoints to +18.233 ps, 347 endpoints found for hold repair and 6,381 hold buffers,
all 6,381 with the names that the flow gave them in ``5_1_grt.odb``. The session stops with an error if its
count differs from the flow's log. A first version that timed the placement estimate in the same session
before the repair inserted 6,367: the full estimate made afterwards differs from the flow's incremental one
by up to a picosecond on some nets, so the comparison of estimates has a session of its own.

The order sessions run the repair as two calls, setup first, where the flow makes one call. At the tree
step the flow's call also goes on with further setup rounds, so these sessions show where slack moves,
not the flow's counts.

Global route
------------

::

    global route: checks under the 10 ps hold margin before repair, and the hold buffers after it
    group        mode  corner launch    capture   under_margin  negative      tns_ps  buffers
    macro        func  fast core_clk  core_clk         15         2        -0.9       31
    macro        shift fast scan_clk  scan_clk         15         2        -0.9        0
    scan         func  fast core_clk  core_clk         27         2        -4.9       51
    scan         func  fast hclk      hclk              3         0         0.0        6
    scan         shift fast scan_clk  scan_clk         30         2        -4.9        0
    port         shift fast scan_clk  scan_clk          3         2        -5.5       11
    register     func  fast core_clk  core_clk        290         3        -2.6      572
    register     func  fast hclk      hclk              2         0         0.0        2
    register     shift fast scan_clk  scan_clk        295         6        -9.1        2

    hold buffers of the global route: 6381
    hold buffers whose endpoints were all above the margin before repair: 5706 (register 2588 macro 268 scan 2836 synchronizer 3 port 11)

Only 343 endpoints are under the margin when global route's repair starts, 12 of them below 0 ps, with a
total of -20.4 ps. They take 675 buffers. 219 of the 295 registers are in ``u_land1.u_writer``. No
partition pin, clock-gate enable or synchronizer is under the margin. The other 5,706 buffers, 89% of the
step's, go to 5,823 endpoints that met the margin before repair.

The checks under the margin moved between the two estimates as follows (mean change from the placement
estimate to global-route parasitics on the same netlist, in ps; the launch column holds the launching
clock with the clock-to-output delay, and a positive change is a later arrival):

.. list-table::
   :header-rows: 1

   * - group, mode (fast corner)
     - checks
     - slack
     - launch
     - data
     - capture
     - pessimism removed
   * - registers, functional
     - 292
     - -13.6
     - +21.0
     - +0.6
     - +36.1
     - -1.6
   * - scan inputs, functional
     - 30
     - -13.4
     - +31.9
     - -0.1
     - +47.4
     - -2.7
   * - macro inputs, functional
     - 15
     - -34.8
     - +22.7
     - -20.4
     - +38.6
     - -1.6
   * - registers, shift
     - 295
     - -13.6
     - -39.6
     - +0.4
     - -34.3
     - +8.0

Every one of these checks but one met the margin on the placement estimate. The clock nets move them: on
global-route parasitics the capturing clock arrives 36 to 47 ps later in functional mode and the launching
clock 21 to 32 ps later, so the skew on these paths grows by about 15 ps. The data paths of registers and
scan inputs hardly move. At the macro inputs the data path is also 20 ps faster. In shift mode both clocks
arrive earlier and the loss of slack is the same. The stage reports show the same trend for the whole
tree: the latest ``core_clk`` register moves from 575.3 ps after the tree step to 630.2 ps after global
route (slow), and the skew from 150.3 to 180.6 ps.

This shift explains the 343 endpoints, not the 5,706 buffers. The order session gives the slack of the 5,823
endpoints behind them:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - mean slack before repair
     - after setup repair
     - after hold repair
     - under the margin after setup repair
   * - scan inputs
     - 2,950
     - 20.7 ps
     - 20.3 ps
     - 33.4 ps
     - none
   * - registers
     - 2,626
     - 18.3 ps
     - 18.2 ps
     - 33.4 ps
     - none
   * - macro inputs
     - 237
     - 20.6 ps
     - 20.6 ps
     - 40.7 ps
     - none
   * - ports
     - 8
     - 19.8 ps
     - 19.8 ps
     - 36.5 ps
     - none

All of them lie between 10 and 25 ps before repair (768 from 10 to 15 ps, 1,869 from 15 to 20 ps and
3,111 from 20 to 25 ps), the setup repair does not move them, and the hold repair raises them by 13 to
20 ps. The two synchronizer inputs are untimed. The hold repair's table shows where the buffers come in:
two rounds add 1,573 and 4,582 buffers while the worst endpoint (``u_regs.dphase_word[7]``, -5.5 ps) stays
where it is. The router's hold repair pads endpoints that already meet the margin, and this padding is
most of the step's hold buffers. Split into two calls the repair inserts 6,226 buffers, so the order of
setup and hold repair is no cause here. The option that stops the padding is in ``tools/README.rst``.

Tree step
---------

The tree step's table is that of report 3. The 2,709 buffers whose endpoints met the margin before repair
reach 2,908 endpoints. Report 3 laid them to the setup repair that runs first. The order session does not
bear that out:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - under 20 ps before repair
     - mean slack before repair
     - after setup repair
     - after hold repair
     - under the margin after setup repair
   * - macro inputs
     - 680
     - 499
     - 16.8 ps
     - 21.9 ps
     - 41.5 ps
     - 2
   * - scan inputs
     - 523
     - 470
     - 15.7 ps
     - 15.4 ps
     - 26.6 ps
     - 9
   * - registers
     - 1,619
     - 548
     - 76.2 ps
     - 72.5 ps
     - 77.6 ps
     - 12
   * - ports
     - 86
     - 86
     - 13.9 ps
     - 14.4 ps
     - 44.3 ps
     - 2

Of the 2,908 endpoints, 25 fell under the margin in the setup repair, none below 0 ps. Over the whole
block the checks under the margin fell from 2,322 to 2,157 in the setup repair. The register mean is
held up by a few registers far behind a buffer through logic; 1,603 of the endpoints lay between 10 and
20 ps. The same padding as at global route is the cause, at the margin and up to about 20 ps beyond it.
Split into two calls the tree step's repair inserted 19 hold buffers in the setup call and 2,894 in the
hold call, against 4,689 in the flow's one call, with the setup WNS at -12.1 ps (flow, first setup round:
-23.4 ps). Why the single call inserts more was not traced.

Experiment
----------

``tools/repair_options.tcl`` turns the padding off for every ``repair_timing`` call of the tree step
(sourced by ``post_cts.tcl``) and of global route (as ``PRE_GLOBAL_ROUTE_TCL``, named in ``config.mk`` and
``post_place.mk``). The margin stays at 10 ps. The experiment build copied routing run 10's stamps and
databases up to placement and ran ``make impost_igr_cts impost_igr_grt`` with ``-o`` on ``place.done``.

.. list-table:: routing run 10 and the experiment, from the same placement (placed core_clk setup WNS +3.0 ps in both)
   :header-rows: 1

   * - figure
     - routing run 10
     - without padding
   * - hold buffers, tree step
     - 4,691 (4,689 + 2)
     - 2,225 (2,222 + 2 + 1)
   * - endpoints found for hold repair, global route
     - 347
     - 860
   * - hold buffers, global route
     - 6,381
     - 1,722
   * - hold buffers in all
     - 11,072
     - 3,947
   * - setup WNS after the tree step's repair, core_clk (slow)
     - -11.0 ps
     - -20.7 ps
   * - tree step's report, core_clk setup (slow) / hold (fast)
     - -48.9 ps (1 endpoint) / +10.4 ps
     - -62.3 ps (2 endpoints) / +10.0 ps
   * - global route, setup WNS (slow): core_clk, hclk, lane clocks
     - +18.3, +348.8, +318.2 ps
     - +20.6, +404.1, +318.2 ps
   * - global route, hold WNS (fast): core_clk, hclk, scan_clk
     - +16.4, +21.2, +10.0 ps
     - +10.1, +10.5, +10.1 ps
   * - global route overflow, first route / after repair
     - 7,125 / 6,122 tracks
     - 6,924 / 5,915 tracks
   * - cells and area after global route
     - 133,828, 21,416.1 um2
     - 126,199, 20,831.5 um2

The hold buffers fall from 11,072 to 3,947, which is within the few thousand that the requirements allow,
and global route ends with setup met on every clock and less overflow. Setup at the tree step is worse,
on the known port path from ``out0_ready`` to ``u_land0.u_stream.u_out_gate.u_cell/ENA`` (report 2), and
is met again at global route. Global route now finds 860 endpoints under the margin, since the tree step
no longer leaves the padding that covered the 15 ps clock shift, and mends them with 1,722 buffers. The
global route's hold report was not run on the experiment, and the build was deleted after these figures
were read.

Routed
------

The experiment was then routed in full, first as above and then with the ECO step's hold repair on the
routed parasitics (commit f9d7ac3, routing run 11, whose record has the other figures). Without any
repair after routing the margin that the padding had given was gone:

.. list-table:: from routing run 10's placement, fast corner hold (flow's report; project flat timing)
   :header-rows: 1

   * - figure
     - routing run 10
     - no padding, no repair after routing
     - routing run 11 (no padding, ECO repair to 10 ps)
   * - hold buffers, tree step / global route / ECO step
     - 4,691 / 6,381 / 0
     - 2,225 / 1,722 / 0
     - 2,225 / 1,722 / 50
   * - flow hold after detailed routing, after the ECO step (core_clk)
     - +15.6 ps
     - +6.7 ps, +0.4 ps
     - +6.7 ps, +10.2 ps
   * - flat timing hold, core_clk / hclk / scan_clk in shift mode
     - +12.1 / +16.3 / +14.6 ps
     - +0.4 / +10.6 / +6.7 ps
     - +10.2 / +10.6 / +10.4 ps

Detailed routing took 3.4 ps from the worst hold check and the ECO step's rerouting after its port
buffers another 6.3 ps, so the tree step and global route repairs alone leave no margin. Where these
losses arise was not traced. The ECO
step now repairs every check under 10 ps once it has the routed parasitics: 36 endpoints took 50
buffers.

Not done or not checked
-----------------------

- The clock shift of 15 ps at global route was measured on the checks under the margin only. A hold margin
  at the tree step that follows it, or clock estimates that match global route, were not tried.
- The single repair call's larger count at the tree step (4,689 against 2,894 in two calls) was not traced.
- Report 3's statement that the memory inputs carry 55 ps of derated hold was not checked here.
- The order sessions' slacks after hold repair come from the two-call repair, not from the flow's databases.
- The tree step's three sessions ran with the final script. The global route's sessions ran with versions
  that differ from it only in the order session's count of new cells, which at global route matched the
  log's 6,226 either way. An endpoint file with a slack that is no number was seen to stop the buffers
  session with FLW-0794, and a missing database stops make before any session.
