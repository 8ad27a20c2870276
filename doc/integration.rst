Integration notes
=================

IMPOST-IGR is one of the identical lane groups of the switch die. It is delivered as a hardened block, ``impost_igr``, which holds eight lane partitions (``igr_lane``, placed as ``u_lane0`` to ``u_lane7``), 16 ``fakeram7_64x256`` and 24 ``fakeregfile_32x46`` macros. This section gives what the chip needs to place, connect, clock, power, time and test the block. The derivation of the floorplan's numbers is given in the top-level floorplan document.

Unless a table names another run, the figures below are those of the top's routing run 8 (impost_igr_route_8, flow of commit f4715fc), its sign-off run impost_igr_signoff_9 and the partition's sign-off run igr_lane_signoff_16, which is the partition placed in routing run 8. The project's flat reports name routing run 8 when they were run on its final netlists and parasitics.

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

Each timing view is written in a layout-tool session that loads only its own corner, from the functional constraints without ``set_driving_cell``. A session with several corners loaded gives the fast view the slow clock-to-output, which hides hold misses at the level above, and a driving cell on the clock ports is counted into every arc. The view's setup and hold checks hold the block's derates, but its clock-to-output arcs are nominal, so the chip's timing must derate the view's arcs as it derates its own cells (5% early and late in the block's constraints). One view serves both modes. The test pins are left free and ``scan_clk`` has arcs of its own, so the chip applies ``test_mode``, ``scan_en`` and the held clocks of each mode by case analysis, as the constraints do.

The kit's extraction rules hold a single process model, so the slow and fast SPEF files are the same extraction of the routed layout. The constraints source the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` places each port budget at the mean arrival of the clock at the block's registers (see Port timing). A chip flow without that helper must put the arrival in by hand.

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
     - ``hclk``, ``hresetn`` and the AHB-Lite port
     - 96
   * - east
     - M4
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[39:0]`` and ``scan_out[39:0]``
     - 83

The abstract gives every pin's position. Each lane pin is on the track nearest the partition pin that it feeds.

Routing resources
-----------------

The block routes its signals on M2 to M7 and keeps M8 and M9 for supply. A third of the M7 tracks stays free for the chip's central-buffer buses. The reservation is 30 vertical stripes over the full height, each 7.68 um (120 tracks) wide and repeating every 22.976 um. Stripe ``n`` (0 to 29) runs from x = 7.984 + 22.976 n um to x = 15.664 + 22.976 n um, measured from the west edge. The stripes hold 3,600 of the block's 10,782 M7 tracks (33.4%), and no shape of the block is drawn in them (project floorplan check, routing run 8).

In the abstract, M1 to M6, M8 and M9 are obstructed over the whole block. M7 is obstructed only in the 31 spaces between the stripes, so the stripes are the block's only free routing. The check of ``make handoff`` finds the stripes from the routing blockages of the routed database and fails if an M7 obstruction enters one or leaves M7 open outside them.

Power
-----

The supply enters on the M9 straps, which are the block's ``VDD`` and ``VSS`` pins: 59 straps of each net, 1.6 um wide and the full height of the block, four to each period of 22.976 um (VSS, VDD, VSS, VDD) in the space between two reserved M7 stripes. The chip's bumps or its upper grid connect to these straps. Below them run M7 straps of the same period, outside the stripes, and M8 straps every 10.8 um.

The static drop limit of 3% per rail is shared out as 2% at the top and 1% inside each partition, because the two drops add at a partition. Sign-off feeds each level on all of its own supply pins, so the figures below do not include the chip's drop up to the M9 straps. At a partition the two drops add to at most 2.33%, which leaves 0.67% of the 3%.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - margin to the limit
     - run
   * - top, VDD
     - 2%
     - 1.825% (12.8 mV, at a register file of ``u_align0``)
     - 0.175%
     - impost_igr_signoff_9
   * - top, VSS
     - 2%
     - 1.843% (12.9 mV, at a register file of ``u_align0``)
     - 0.157%
     - impost_igr_signoff_9
   * - partition
     - 1%
     - 0.49%
     - 0.51%
     - igr_lane_signoff_16

Sign-off draws the power from its workload: 430.3 mW for the block, of which 362.5 mW in the memories and 6.23 mW in each partition (impost_igr_signoff_9). The memories draw about 8.9 mW (SRAM) and 7.1 mW (register file) each there, above the 6 mW and 1.5 mW of the requirements, and the grid is sized for the workload's figures.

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

The project's flat clock report reads the final netlists and parasitics of both levels together, with a ``BUFx4_ASAP7_75t_R`` on each clock port, and gives the latest rising arrival at a register or memory clock pin and the spread of those arrivals (routing run 8).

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
     - 558.4 ps
     - 84.1 ps
   * - ``core_clk``
     - fast
     - 25,925
     - 361.1 ps
     - 73.7 ps
   * - ``lane<i>_clk``, each lane
     - slow
     - 2,373
     - 198.3 to 198.5 ps
     - 5.2 ps
   * - ``lane<i>_clk``, each lane
     - fast
     - 2,373
     - 121.0 to 121.1 ps
     - 5.1 ps
   * - ``hclk``
     - slow
     - 4,774
     - 551.3 ps
     - 109.3 ps
   * - ``hclk``
     - fast
     - 4,774
     - 383.0 ps
     - 85.5 ps

The timing view carries the insertion on each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which give the earliest and the latest arrival at the block's register and macro clock pins as a function of the slew at the pin. The setup, hold and clock-to-output arcs of the ports already hold the tree, so a tool that reads the view times the ports correctly without them, and uses them to balance the chip's tree. The values below are at a slew of 0 ps and at the table's largest slew, 320 ps (views of run impost_igr_handoff_1). The flat report does not cover ``scan_clk``, whose insertion is given by the view alone.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - min_clock_tree_path
     - max_clock_tree_path
   * - ``core_clk``
     - slow
     - 436.5 to 466.2 ps
     - 554.2 to 585.0 ps
   * - ``core_clk``
     - typical
     - 330.4 to 350.3 ps
     - 429.6 to 450.0 ps
   * - ``core_clk``
     - fast
     - 265.3 to 278.1 ps
     - 359.7 to 373.3 ps
   * - ``lane<i>_clk``
     - slow
     - 159.0 to 191.3 ps
     - 194.0 to 226.4 ps
   * - ``lane<i>_clk``
     - fast
     - 97.1 to 111.5 ps
     - 119.7 to 134.1 ps
   * - ``hclk``
     - slow
     - 404.7 to 434.5 ps
     - 547.0 to 577.7 ps
   * - ``hclk``
     - fast
     - 275.1 to 287.9 ps
     - 381.5 to 395.1 ps
   * - ``scan_clk``
     - slow
     - 808.1 to 841.3 ps
     - 1,139.4 to 1,172.7 ps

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

Every crossing between clocks is bounded to 800 ps from its launch register's clock pin, with no hold check. The Gray buses also spread by at most 150 ps between their bits at both corners. There are 88 of them: each partition's elastic-buffer write and read pointers (4 bits each, between ``lane<i>_clk`` and ``core_clk``), the partitions' five error counters (32 bits each, ``lane<i>_clk`` into ``hclk``) and the four counters of each of the eight port units (32 bits each, ``core_clk`` into ``hclk``). ``make gray-bus-report`` writes each bus with its launch and first synchronizer flops, its worst delay and its spread at both corners. In routing run 8 the worst spread was 120.4 ps (unit 1's cut counter, slow) and every bus met both limits (project Gray-bus report, routing run 8).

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
     - 1,163 and 1,200
   * - ``4i+2``, ``4i+3`` of partition ``i``
     - core clock tree of the partition
     - 62 and 140
   * - 32 to 37
     - the top's ``core_clk`` registers
     - 3,767, 4,408, 3,867, 4,241, 4,016 and 3,888
   * - 38, 39
     - the top's ``hclk`` registers
     - 2,139 and 2,633

The lengths are from the project's chain trace of routing run 8's netlists (49,479 scan flops). The longest chain, 4,408 flops, sets the shift time: 44.1 us at 100 MHz. ASAP7's scan flop has an inverted output only, so a chain may invert its data, and the trace gives the polarity of each. The project's scan flush shifted a random stream through every chain of the routed netlists of routing run 8 with no wrong bit.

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

* The top is not signed off. Sign-off run impost_igr_signoff_9 caught 25 of 30 mutants against the 26 needed, and every other check passed.
* The outline is 2.97:1, against the requirements' 4:1 (floorplan of routing run 8).
* The static drop at the top is 1.843% on VSS against 2% (impost_igr_signoff_9), so the top leaves 0.157% of its share.
* The Gray buses' worst spread is 120.4 ps against 150 ps (routing run 8), up from 67.3 ps in routing run 7.
* The latency bound of 11 cycles is met from the last word of a row to leave its partition. Counted from a word's last block on its own lane, 118 of 6,319 words of the odd-size case take 12 or 13 cycles (latency test on commit 8a5bf8a).
* The datapath band's worst cut is 80.5% of its tracks against about 70% (routing run 8). The router finished with no violation.
* The top's timing view is tighter than flat timing of the routed block where its early clock sets the check, by up to 12.8 ps at the slow corner and 8.4 ps at the fast corner (setup at the inputs, hold at the outputs), against a tolerance of 5 ps. One scan output reads 4.1 ps looser at the fast corner (run impost_igr_handoff_1). The view also times the scan ports against the functional clocks, because it leaves out exceptions given with ``-through`` or ``-to``.
* The slow and fast SPEF files hold the same extraction, since the kit's extraction rules have one process model.
* The memories have a typical view alone, derated by 10% at every corner.
