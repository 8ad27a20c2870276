Integration notes
=================

IMPOST-IGR is one of the identical lane groups of the switch die. It is delivered as a hardened block, ``impost_igr``, which holds eight lane partitions (``igr_lane``, placed as ``u_lane0`` to ``u_lane7``), 16 ``fakeram7_64x256`` and 24 ``fakeregfile_32x46`` macros. This section gives what the chip needs to place, connect, clock, power, time and test the block. The derivation of the floorplan's numbers is given in the top-level floorplan document.

Unless a table or sentence names another run, the figures below are those of the top's final layout, routing run 12 (impost_igr_route_12, flow of commit b1ae8b7), and of the partition's sign-off run igr_lane_signoff_17, which is the partition placed in routing run 12. Routing run 12 keeps the floorplan, placement, clock tree and routing of routing runs 10 and 11 and changes only the ECO step, which now times the routed block on OpenROAD's extraction. The project's flat reports name routing run 12 when they were run on its final netlists and parasitics, and the views are those of hand-off run 5. The static drop, the power and the sign-off result are those of the sign-off runs of commit c4ad018, impost_igr_signoff_13 and igr_lane_signoff_20, whose clean build rebuilt the same layouts. The RTL has since had six faults of the function mended, and the layout of sign-off run 14 (impost_igr_signoff_14 and igr_lane_signoff_21, commit 0bddb75) replaces routing run 12. The known limitations below and the README give its figures. The tables of the other sections were not made again on it.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/igr_lane`` and ``build/handoff/impost_igr`` from the routed layouts, checks them and writes ``build/handoff/manifest.txt``, which lists every file with its SHA-256, the stamps of the stages that made it and the commit of the checkout. The target fails when a view cannot be made or fails its check.

.. list-table::
   :header-rows: 1

   * - file (``<level>`` is ``igr_lane`` or ``impost_igr``)
     - content
   * - ``<level>.odb``
     - routed database, in the layout tool's own format
   * - ``<level>.def``
     - routed design, with the M7 reservation as routing blockages at the top
   * - ``<level>.gds``
     - layout; the top's holds the partitions' layout, and the memories have none (their macros are abstracts only)
   * - ``<level>.lef``
     - abstract: pins, supply pins and obstructions by layer
   * - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - timing view of each corner (SS 0.63 V 100 C, TT, FF)
   * - ``<level>.v``
     - final netlist, scan stitched
   * - ``<level>_slow.spef``, ``<level>_fast.spef``
     - parasitics of the routed layout
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the functional and the shift mode, as signed off
   * - ``gray_bus_report.rst``
     - delay and spread of every Gray bus, flat at both corners (see Clock-domain crossings)

Each timing view is written in a layout-tool session that loads only its own corner, from the functional constraints without ``set_driving_cell``. A session with several corners loaded gives the fast view the slow clock-to-output, which hides hold misses at the level above, and a driving cell on the clock ports is counted into every arc. The view's setup and hold checks hold the block's derates, but its clock-to-output arcs are nominal, so the chip's timing must derate the view's arcs as it derates its own cells (5% early and late in the block's constraints). One view serves both modes. Every clock of both levels enters through a clock mux whose Liberty arcs depend on the state of its side pins, so the arcs of the functional clocks are written in a session with ``test_mode`` and ``scan_clk`` held at 0, as the functional constraints hold them, and the arcs of ``scan_clk`` in a session with the test pins free. ``scripts/merge_views.py`` joins the two into the hand-off view of each level and corner. Each gate input is timed on its own, as flat timing and sign-off time it. Against flat timing of the routed block, the top's view lies within -2.5 to +3.6 ps on every port group at both corners (hand-off run 5). The chip applies ``test_mode``, ``scan_en`` and the held clocks of each mode by case analysis, as the constraints do.

The kit's extraction rules hold a single process model, so the slow and fast SPEF files are the same extraction of the routed layout. The top's SPEF is OpenROAD's extraction of the final DEF, the extraction that sign-off reads; the partition's is the layout tool's own. The constraints source the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` places each port budget at the mean arrival of the clock at the block's registers (see Port timing). A chip flow without that helper must put the arrival in by hand.

Outline and pins
----------------

The block is a rectangle of 690 um by 232.47 um (the abstract's ``SIZE``). Signal pins are 24 nm wide and 192 nm deep, one to a track, and the supply pins are straps on M9.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - south
     - M5
     - ``lane<i>_clk``, ``lane<i>_rst_n``, ``lane<i>_valid`` and ``lane<i>_data[131:0]``, each lane under its own partition in lane order from the west
     - 1,080
   * - north
     - M5
     - ``out0_*`` over the west half, ``out1_*`` over the east half, ``core_clk`` and ``core_rst_n`` at the centre
     - 1,052
   * - west
     - M4
     - ``hclk``, ``hresetn`` and the AHB-Lite port, between 6.3 um and 93.6 um from the south edge
     - 96
   * - east
     - M4
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:0]`` and ``scan_out[39:0]``, between 6.3 um and 93.6 um from the south edge
     - 83

The abstract gives every pin's position. Each lane pin is on the track nearest the partition pin that it feeds. The pin counts and spans are those of the DEF of routing run 10.

Routing resources
-----------------

The block routes its signals on M2 to M7 and keeps M8 and M9 for supply. A third of the M7 tracks stays free for the chip's central-buffer buses. The reservation is 30 vertical stripes over the full height, each 7.68 um (120 tracks) wide and repeating every 22.976 um. Stripe ``n`` (0 to 29) runs from x = 7.984 + 22.976 n um to x = 15.664 + 22.976 n um, measured from the west edge. The stripes hold 3,600 of the block's 10,781 M7 tracks (33.4%), and no M7 wire or via of the block lies in them. The outline, the stripes and the M9 straps below are read from the DEF of routing run 10 and are the same as in routing run 8.

In the abstract, M1 to M6, M8 and M9 are obstructed over the whole block. M7 is obstructed only in the 31 spaces between the stripes, so the stripes are the block's only free routing. The check of ``make handoff`` finds the stripes from the routing blockages of the routed database and fails if an M7 obstruction enters one or leaves M7 open outside them.

Power
-----

The supply enters on the M9 straps, which are the block's ``VDD`` and ``VSS`` pins: 59 straps of each net, 1.6 um wide and the full height of the block, four to each period of 22.976 um (VSS, VDD, VSS, VDD) in the space between two reserved M7 stripes. The chip's bumps or its upper grid connect to these straps. Below them run M7 straps of the same period, outside the stripes, and M8 straps every 10.8 um.

The static drop limit of 3% per rail is shared out as 2% at the top and 1% inside each partition, because the two drops add at a partition. Sign-off feeds each level on all of its own supply pins, so the figures below do not include the chip's drop up to the M9 straps. At a partition the two drops add to at most 2.23%, which leaves 0.77% of the 3%.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - margin to the limit
     - run
   * - top, VDD
     - 2%
     - 1.78% (12.4 mV)
     - 0.22%
     - impost_igr_signoff_13
   * - top, VSS
     - 2%
     - 1.84% (12.9 mV)
     - 0.16%
     - impost_igr_signoff_13
   * - partition
     - 1%
     - 0.39%
     - 0.61%
     - igr_lane_signoff_20

Sign-off draws the power from its workload: 425.9 mW for the block, of which 361.0 mW in the memories and 6.16 mW in each partition (impost_igr_signoff_13). The memories draw more there than the 6 mW and 1.5 mW of the requirements, and the grid is sized for the workload's figures.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement at the block's pin
   * - ``lane0_clk`` to ``lane7_clk``
     - 830.08 MHz +/-100 ppm, each from its SerDes
     - insertion at most 350 ps to any register of the partition, skew within 80 ps
   * - ``core_clk``
     - 1.0 GHz
     - insertion at most 600 ps to any register or memory, partitions included, skew within 100 ps
   * - ``hclk``
     - 250 MHz
     - none beyond timing
   * - ``scan_clk``
     - 100 MHz, shift mode only
     - none beyond timing

Every clock is asynchronous to every other. The cap on the core insertion keeps the block balanced with its neighbouring lane groups, and the chip balances its ``core_clk`` tree against the insertion below.

The project's flat clock report reads the final netlists and parasitics of both levels together, with a ``BUFx4_ASAP7_75t_R`` on each clock port, and gives the latest rising arrival at a register or memory clock pin and the spread of those arrivals (routing run 12).

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - registers
     - insertion
     - skew
   * - ``core_clk``
     - slow
     - 25,925
     - 532.7 ps
     - 73.8 ps
   * - ``core_clk``
     - fast
     - 25,925
     - 344.8 ps
     - 62.5 ps
   * - ``lane<i>_clk``, each lane
     - slow
     - 2,373
     - 200.2 to 200.5 ps
     - 5.4 ps
   * - ``lane<i>_clk``, each lane
     - fast
     - 2,373
     - 120.3 to 120.5 ps
     - 5.5 ps
   * - ``hclk``
     - slow
     - 4,774
     - 438.7 ps
     - 32.1 ps
   * - ``hclk``
     - fast
     - 4,774
     - 287.4 ps
     - 22.0 ps

The timing view carries the insertion on each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which give the earliest and the latest arrival at the block's register and macro clock pins as a function of the slew at the pin. The setup, hold and clock-to-output arcs of the ports already hold the tree, so a tool that reads the view times the ports correctly without them, and uses them to balance the chip's tree. The values below are the rising arrivals at a slew of 0 ps and at the table's largest slew, 320 ps (hand-off views of routing run 12, hand-off run 5). The flat report does not cover ``scan_clk``, whose insertion is given by the view alone.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - min_clock_tree_path
     - max_clock_tree_path
   * - ``core_clk``
     - slow
     - 432.4 to 462.5 ps
     - 525.2 to 554.9 ps
   * - ``core_clk``
     - typical
     - 333.2 to 353.4 ps
     - 407.7 to 427.4 ps
   * - ``core_clk``
     - fast
     - 268.1 to 281.1 ps
     - 341.5 to 354.3 ps
   * - ``lane<i>_clk``
     - slow
     - 174.4 to 206.8 ps
     - 192.4 to 224.7 ps
   * - ``lane<i>_clk``
     - fast
     - 104.5 to 118.9 ps
     - 116.9 to 131.2 ps
   * - ``hclk``
     - slow
     - 381.9 to 412.1 ps
     - 431.2 to 460.9 ps
   * - ``hclk``
     - fast
     - 251.8 to 264.9 ps
     - 284.1 to 297.0 ps
   * - ``scan_clk``
     - slow
     - 742.4 to 775.6 ps
     - 912.7 to 945.9 ps

In shift mode every tree, the partitions' included, takes ``scan_clk`` through the clock mux at its root, and the branches of ``scan_clk`` are delayed in layout so that every tree's registers are clocked together. ``test_mode`` must not change while any clock runs.

Port timing
-----------

Every budget is counted from the mean arrival of its clock at the block's registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output. The clocks' uncertainties are 36.2 ps setup and 8 ps hold on the lane clocks, 30 ps and 8 ps on ``core_clk``, 120 ps and 8 ps on ``hclk`` and 300 ps and 8 ps on ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``lane<i>_data``, ``lane<i>_valid``
     - functional
     - input 480 ps after ``lane<i>_clk``, hold from 0 ps
   * - ``out<h>_ready``
     - functional
     - input 450 ps after ``core_clk``
   * - other ``out<h>_*`` outputs
     - functional
     - output 500 ps before ``core_clk``
   * - AHB-Lite inputs and outputs
     - functional
     - 2.0 ns in and out, against ``hclk``
   * - ``scan_in``, ``scan_out`` of chains ``4i`` and ``4i+1``
     - functional
     - 480 ps in, 500 ps out, against ``lane<i>_clk``
   * - ``scan_in``, ``scan_out`` of chains ``4i+2``, ``4i+3`` and 32 to 37
     - functional
     - 450 ps in, 500 ps out, against ``core_clk``
   * - ``scan_in``, ``scan_out`` of chains 38 and 39
     - functional
     - 2.0 ns in and out, against ``hclk``
   * - ``core_rst_n``, ``hresetn``, ``lane<i>_rst_n``
     - both
     - asynchronous, 800 ps to the first synchronizer or partition pin, no hold check
   * - every input but the clocks, test pins, resets and lane inputs, every output
     - shift
     - 2.0 ns in and out, against ``scan_clk``
   * - ``lane<i>_data``, ``lane<i>_valid``
     - shift
     - asynchronous, 800 ps, no hold check; they reach only scan flops, which take their scan input in this mode

In the functional mode the scan inputs are false paths to the functional clocks, and the scan outputs from them, since ``scan_en`` is held low. Some AHB-Lite inputs are not decoded (``haddr[1:0]``, ``hsize``, ``htrans[0]``, ``hburst``, ``hprot``, ``hmastlock`` and ``hwdata[31:16]``), and ``hresp`` is tied to OKAY. These 31 ports have no arcs in the timing view.

Clock-domain crossings
----------------------

Every crossing between clocks is bounded to 800 ps from its launch register's clock pin, with no hold check. The Gray buses also spread by at most 150 ps between their bits at both corners. There are 88 of them: each partition's elastic-buffer write and read pointers (4 bits each, between ``lane<i>_clk`` and ``core_clk``), the partitions' five error counters (32 bits each, ``lane<i>_clk`` into ``hclk``) and the four counters of each of the eight port units (32 bits each, ``core_clk`` into ``hclk``). ``make gray-bus-report`` writes each bus with its launch and first synchronizer flops, its worst delay and its spread at both corners. In routing run 12 the worst delay was 178.2 ps (lane 1's BIP counter, slow), the worst spread was 74.6 ps (unit 3's packet counter, slow), and all 88 buses met both limits at both corners (project Gray-bus report, routing run 12).

Hold views and memory models
----------------------------

Setup is judged at the slow corner and hold at the fast one, each on its own corner's views. The memories have a single Liberty view, of the typical corner, which the block uses at every corner. The constraints derate it by 10% (early 0.90, late 1.10), against 5% for the cells and wires. Every memory input needs 50 ps of hold. The memories are clocked one stage ahead of the registers that drive them, which covers that hold with the clock's lead instead of buffers. The block's own views already hold these derates.

The kit ships no working functional model of these memories, so the project's own models stand in for simulation: ``models/fakeram7_64x256.sv`` and ``models/fakeregfile_32x46.sv``, and ``models/ICGx1_ASAP7_75t_R.sv`` for the clock gate.

Scan
----

The block has 40 scan chains, stitched in layout, with ``scan_in[39:0]`` and ``scan_out[39:0]`` on the east edge. Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1 with ``scan_clk`` running and the functional clocks held low. The chains have no lockup latches, since every register of a chain shifts on the same tree.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - flops a chain
   * - ``4i``, ``4i+1`` of partition ``i``
     - lane clock tree of the partition
     - 1,243 and 1,120
   * - ``4i+2``, ``4i+3`` of partition ``i``
     - core clock tree of the partition
     - 101 and 101
   * - 32 to 37
     - the top's ``core_clk`` registers
     - 4,115, 3,886, 4,060, 4,129, 3,804 and 4,193
   * - 38, 39
     - the top's ``hclk`` registers
     - 2,199 and 2,573

The lengths are from the project's chain trace of the final netlists of routing run 10 and igr_lane_signoff_17 (49,479 scan flops). The longest chain, chain 37 with 4,193 flops, sets the shift time of 41.9 us at 100 MHz. ASAP7's scan flop has an inverted output only, so a chain may invert its data, and the trace gives the polarity of each. The lengths were read again on routing run 11, whose chains are those of routing run 10. The project's scan flush shifted a random stream through every chain of the routed netlists of routing run 11 with no wrong bit, at seeds 1 and 2 (project checks of impost_igr_signoff_11).

Resets and configuration
------------------------

Each clock domain has one reset, asynchronous and active low, which a two-flop synchronizer in the domain releases. The resets are independent, so the chip may assert and release them in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - released after
     - what it does alone
   * - ``lane<i>_rst_n``
     - lane ``i`` (partition ``i``)
     - two ``lane<i>_clk`` edges
     - the lane relocks and its elastic buffer and counters restart; its port deskews again
   * - ``core_rst_n``
     - core, the partitions' core side included
     - two ``core_clk`` edges
     - the datapath, banks and queues empty, the streams drop ``out<h>_valid``, and the core asks ``hclk`` for the running configuration
   * - ``hresetn``
     - AHB-Lite registers
     - two ``hclk`` edges
     - the registers return to their defaults and the counter reads restart, and traffic goes on

The AHB-Lite bus must drive ``hready`` high at least once while ``hresetn`` is low. After reset the datapath is closed. Software sets ``AM_SPACING`` if the link's marker spacing differs from 16,384 blocks, then writes ``CTRL`` with the mode and ``DP_ENABLE``. A port delivers packets once its lanes hold block lock and AM lock and it has deskewed on a marker. The interface description gives the full behaviour of each reset (see its section Resets).

Known limitations
-----------------

* The top is not signed off. The last whole sign-off run, impost_igr_signoff_17 on routing run 14, reads SIGNOFF OPEN: 26 checks passed, and the outline goals (area and aspect) and the mutant check, which caught 24 of 30 against 26 with every survivor equivalent, are pending rows. The run on the current build, impost_igr_signoff_18 on routing run 16, was killed by the machine's memory limit before eight of its checks reported.
* The outline of 690 x 232.47 um (160,404 um2, aspect 2.97) misses the specification's goals of at most 140,000 um2 and an aspect of 3.7 to 4.3. Outlines of about 4:1 were placed and taken into routing, and none of them routed (runs impost_igr_outline_1 to 6).
* The static drop at the top is 1.83% on the worse rail against 2% (impost_igr_signoff_17), so the top leaves 0.17% of its share; impost_igr_signoff_18's drop check passed on routing run 16 without printing its figure.
* The top's hold margin at the fast corner is small. The ECO step repairs hold to 10 ps on OpenROAD's extraction of the routed block, and the project's flat timing reads +9.6 ps on routing run 16. The hold buffers number 6,766 (3,973 at the tree step, 2,703 at global route and 90 in the ECO step).
* The latency bound of 11 cycles is met from the last word of a row to leave its partition, except in a row that the tracking unit holds for a cycle to keep a packet, whose words can take 12 cycles with aligned lanes too (see the specification, Top datapath). Counted from a word's last block on its own lane, a word takes up to 13 cycles.
* The datapath band's worst cut is 75.2% of its tracks at placement against the specification's 70% (routing run 16). The router finished with no violation.
* The top's timing view, derated by 5% as the chip will derate it, lies within 5 ps of flat timing of the routed block on all 86 port groups (hand-off run 8, routing run 13; the views were not made again on routing runs 14 to 16). ``scan_out`` setup at the fast corner reads up to 1.9 ps looser than flat timing, which is the unsafe side, from the partitions' boundary. The arcs of ``scan_clk`` come from a session with the test pins free and were not compared. The view also times the scan ports against the functional clocks, because it leaves out exceptions given with ``-through`` or ``-to``.
* The slow and fast SPEF files hold the same extraction, since the kit's extraction rules have one process model.
* The memories have a typical view alone, derated by 10% at every corner.
