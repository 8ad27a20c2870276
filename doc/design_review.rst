Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete cases through it. A second round on the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named by their ``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A descriptor opened at tracking and freed at the last read lives five or more cycles, so two entries carry 0.40 packets a cycle against 0.595 offered by 64-byte packets at 400G.
     - high
     - The entry is opened, and the full-queue drop taken, when the first word reaches the writer. It is freed when the stream issues the read of the last word, and can be opened again in that cycle, so it lives two to three cycles.
     - ``workload`` at the set depth, and the depth-2 workload test in every mode (a project test, because the sign-off bench overrides no parameter): line rate at least 99.5% and no drop.
   * - R2
     - Dropping whole marker words removes one data block per lane in every marker period.
     - high
     - Only block0 of a marker word is dropped, by a per-block valid mask, and skipped in the descrambler's chain.
     - ``skew_2x400``, ``skew_4x200``, ``skew_8x100`` with a short marker spacing, so that markers fall inside packets: every block is checked.
   * - R3
     - In 8x100G a 72-byte packet whose terminate block comes in the next lane word after a valid gap closes its word at edge 12.
     - high
     - Latency counts from the block that completes the word, which for a final word is the terminate block. The plan spends 9 of the 11 cycles.
     - The latency project test on every word of ``workload`` and ``odd_sizes``, with valid gaps and lengths that are multiples of 8 bytes, and the block-FIFO wait assertion in the RTL.
   * - R4
     - With ready low, four 1,518-byte packets or one 9,216-byte packet overwrite unread words of a 64-word bank, which then leave with err clear.
     - high
     - A free-word count per port. No unread word is overwritten, a packet that starts without space is dropped whole, and one that runs out part way is cut, counted, completed with error and ended with ``out<h>_err``.
     - ``ready_low`` with 1,518- and 9,216-byte packets, checking data, err and the DROP and CUT counters, and the bank-space assertion in the RTL.
   * - R5
     - With a toggle handshake, an hclk reset in mid-traffic while the toggle is 1 makes the core load defaults and disable the datapath.
     - high
     - A four-phase handshake, idle at both ends in reset. Each receiver keeps its own copy, reset only by its own reset, and asks once for the running configuration when its reset ends.
     - ``reset_lane``, ``reset_core`` and ``reset_hclk`` after odd and even numbers of configuration writes, with an access in the first cycle after each reset ends.
   * - R6
     - Elastic-buffer pointers reset in different domains replay stale entries with lock set after a lane reset.
     - high
     - Each side's reset is synchronized into the other, and both pointers and the valid flag stay in reset until both sides are out. Deskew checks at every marker row that all marker words of a port are read together.
     - ``reset_lane`` and ``reset_core`` in mid-traffic with every block and err checked, and the partition bench's reset runs.
   * - R7
     - A header error counter of both blocks steps from Gray(1) to Gray(3), two bits at once, so hclk can read 0 after 1.
     - medium
     - Two counters, one per block position, added in hclk. Five counters per lane.
     - ``errors`` with both headers bad for many cycles, checking that every read of HDR_ERR is monotonic, and the partition bench's Gray-step check.
   * - R8
     - The cut between lanes 0 and 1 needs about 1,580 horizontal wires against about 960 tracks in a 20 um band.
     - medium
     - Reorder muxes at each half's centre, bank write muxes in the bank channels, 512-bit buses on M6 over the SRAM row. The cut is measured at global route before the outline is frozen.
     - The top's global-route congestion report and layout picture, with the cut's track use, in the top's run records.
   * - R9
     - Hold at about 5,400 macro inputs (50 ps in the typical-only Liberty) would take about 10,700 buffers.
     - medium
     - The macros are clocked ahead of the registers that drive them. Hold cells are counted apart from the logic estimate.
     - Hold slack at the fast corner and the count of hold cells in the top's routed run record.
   * - R10
     - Lane clock skew and route length differences can eat the 150 ps spread of a Gray bus.
     - medium
     - Launch flops of each bus are grouped next to its pins, first synchronizer flops grouped at the top above the partition.
     - The Gray-bus report at both corners, over all eight placements.
   * - R11
     - Lesser cases: a mode change with packets open, a duplicated marker number, 129-byte packets below line rate, an AHB access in the first cycle after hresetn, an odd marker spacing.
     - low
     - Disable closes open packets with err and the mode applies on an empty datapath. A repeated number is a lane-map error. 129-byte packets may run below line rate. hreadyout stays low until the synchronizer releases. The spacing takes even values only.
     - ``mode_change``, ``errors``, ``odd_sizes``, ``reset_hclk`` and the register checks of the bench.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All lanes of a port stop in mid-packet (cable pulled or clocks stopped). Both locks hold, no buffer overflows and no marker is checked, so the open packet never ends.
     - high
     - Deskew counts core cycles since each enabled lane's last valid word. At 64 it reports a lane fault, which closes the port's open packet with error and restarts deskew.
     - ``errors``, whose last phase stops every lane of one port in mid-packet.
   * - S2
     - Marker numbers read as group-wide make a port other than port 0 reject a link partner that numbers its lanes from 0.
     - high
     - Marker numbers count from 0 within each port. A port of n lanes accepts 0 to n-1, and duplicates are checked within the port.
     - Every multi-port case, since the reference model numbers the lanes of each port from 0.
   * - S3
     - An AHB-Lite transfer accepted in the first cycle after hresetn rises, with hready high from the shared bus, is lost while the synchronizer still holds reset.
     - medium
     - The address-phase registers have no reset and load whenever hready is high. The data phase is held with hreadyout low and the transfer is carried out after release.
     - ``reset_hclk``, with hready driven by a bus model rather than tied to hreadyout.
   * - S4
     - Two descriptors drop 64-byte packets at 400G, because terminate blocks come once a cycle for four cycles in a row, and a full-queue test before the writer counts entries about to be freed.
     - high
     - A one-word packet's entry is free two cycles after it is opened, and the full test is made only at the writer.
     - The depth-2 workload test in every mode, with no drop allowed.
   * - S5
     - A backlog in the realign FIFO breaks the 11-cycle latency with back-to-back 65-byte packets, which bring two words per 1.70 cycles.
     - medium
     - Tracking drops a packet at its start block when the words already waiting would hold its first block more than two cycles in the FIFO. The two spare cycles of the budget are spent on that wait and not on timing fixes.
     - The latency project test on ``odd_sizes`` and the block-FIFO wait assertion in the RTL.

Outline and band after the cut triage
-------------------------------------

The outline of about 4:1, the bank select split along the SRAM row and the counter chain along the partition row were reviewed against the requirements, on an outline of 750 x 202.5 um, by working cases through them. The rows below give the findings and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - 750 x 202.5 um meets the aspect goal (3.70) only at its floor and misses the area goal by 8.5% (151,875 um2), and its band still needs 87.9% of its tracks. Within both goals the height is at most 194.5 um, so the band is at most about 48 um, against a demand of 2,800 to 3,200 wires at its worst cut.
     - high
     - None in the outline: no outline of about 4:1 routed (runs impost_igr_outline_1 to 6), and the block keeps the frozen 690 x 232.47 um. Both outline goals are open items with their figures.
     - The goals of the whole sign-off run and the project's floorplan check.
   * - F2
     - Over a macro the top has only M6 for horizontal wires, about 467 tracks after supply straps and the router's derate, so one 512-bit read word between banks needs 110% of them, and more with the westbound stream outputs.
     - high
     - None in the RTL. On the frozen outline the bank select is placed as reviewed, and the detailed route of routing run 10 ended with no violation.
     - Routing run 10 and the router check of the whole sign-off.
   * - F3
     - At 750 um one SRAM's clock was taken from a net high in the tree and arrived 315 ps before the latest register, beyond the reach of the ECO stage's one-size steps.
     - medium
     - The tree step moves such an SRAM's feed down to its leaf's input or output until it leads by at most 85 ps, and fails if none does. The ECO stage's memory step fails on a lead still over 90 ps at BUFx2 (it did, on routing run 10's first tree, at 206 ps).
     - The project's flat clock report (core_clk skew) and the ECO stage's guard.
   * - F4
     - Thirty M7 stripes over 750 um stretch the supply strap pitch from 22.98 to 24.96 um, about 9% more sideways drop against 1.84% of the 2% top share.
     - medium
     - The floorplan sets one stripe for about every 23 um of width (30 at 690 um, 33 at 750 um).
     - Sign-off's IR check.
   * - F5
     - The integration notes and the floorplan document gave the old outline, pin spans and stripe positions.
     - medium
     - Both are rewritten from the final layout.
     - The floorplan check (pins, stripes), and the figures' run names.
   * - F6
     - The placer keeps a region to its own cells, so the bank select regions close the channels of banks 1, 2, 5 and 6 to those banks' registers and hold buffers.
     - low
     - A 4 um column in the channel's middle made global route fail at 750 um (run impost_igr_outline_6), so the region stays the channel. Hold buffers at memory inputs fell to a few hundred with the memory clock lead (run impost_igr_hold_2).
     - Routing run 10 and its hold report.
   * - F7
     - The counter chain ran from lane 0 to lane 7 and its result went back across the row to the register logic at the west end.
     - low
     - The chain runs from lane 7 to lane 0.
     - ``tests/rtl_equiv/run.sh`` proves the counter read equal to the frozen one.
