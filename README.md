# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 8, RTL of c914878, flow of f4715fc)](doc/impost_igr_routed.png)

**Status: not signed off.** `make signoff` ran in a clean clone: at commit d6985ff it rebuilt the top from the committed files (that call was stopped for a clock skew fix), and at commit f4715fc it redid the top's ECO stage and gave the partition SIGNOFF PASS (run igr_lane_signoff_16) and the top SIGNOFF FAIL (run impost_igr_signoff_9, routing run 8, RTL of c914878): 28 checks passed, the DRC deck, LVS trace, IR drop, electrical, timing and constraints among them, and `mutants` failed, catching 25 of 30 where 26 are needed (see Open items; the miss is now a pending row, so a later run reads OPEN until it is mended). The call stopped there, and the project's checks ran with `make -k signoff-checks` in the working build at commit f4715fc, whose final DEF, netlist and SPEF are identical by checksum to the clone's. They passed except the floorplan check, on the datapath band's cut. The figures below are from those runs unless a row names another.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test. One has been made: the tracking unit's admission and write position were restructured at commit c914878, for the placed WNS of routing run 7 (-80.6 ps on core_clk), with no change of function (`tests/track_equiv/run.sh` proves the unit equal to the frozen one at all three widths).

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 26 checks | igr_lane_signoff_16 (make signoff at f4715fc) |
| partition cells | 36,000 ceiling | 7,890 synthesized, 10,606 placed with taps and fill | igr_lane_signoff_16 |
| partition setup (slow) / hold (fast) | 0 ps | +96.3 / +10.5 ps | igr_lane_signoff_16 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_16 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_16 |
| partition static IR drop | 1% | 0.49% | igr_lane_signoff_16 |
| partition placed utilization | 58% sizing, 55% to 68% placed | 68.0% | igr_lane_signoff_16 |
| partition placed WNS, lane_clk / core_clk (slow) | about -5% of the period | +72.0 / +107.9 ps | CI placement of 1001e22 |
| top cells, own logic | 64,000 ceiling, 96,000 allowed | 92,963 counted by sign-off's size check (buffers and ties aside) of 93,201 in the synthesized netlist by sign-off's count (synthesis itself reports 93,249) | impost_igr_signoff_9 (size); synthesis of routing run 8 |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed; failed: mutants (25 of 30 caught, 26 needed; now a pending row); DRC deck, LVS trace, IR, electrical, timing and constraints pass | impost_igr_signoff_9 (make signoff at f4715fc) |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +27.1 / +8.3 ps, shift +220.1 / +8.3 ps | impost_igr_signoff_9 |
| top static IR drop | 2% (1% in a partition on top) | 1.82% VDD (12.8 mV), 1.84% VSS (12.9 mV), at register files | impost_igr_signoff_9 |
| top DRC deck, rules beyond a stock block's | none | none on 332 of 1,656 windows (310,579 markers in rules that stock blocks break too) | impost_igr_signoff_9 |
| top power by the workload | reported | 430.3 mW (macros 362.5 mW, partitions at their own 6.23 mW) | impost_igr_signoff_9 |
| top placed WNS, core_clk / lane clocks / hclk (slow, before the tree) | about -5% of the period | -32.8 ps (3 endpoints) / +154 ps / +406 ps | placement of routing run 8 (impost_igr_place_5) |
| top router violations | 0 | 0 | impost_igr_route_8 |
| top setup (slow) / hold (fast), flow extraction | 0 ps | +16.2 / +11.2 ps | impost_igr_route_8 |
| top mutants caught | 85%, 70% in control | 83.3% (25 of 30): **missed**, 90% (18 of 20) | impost_igr_signoff_9 |
| top coverage, lines and branches | 90% | 99.1%, 97.3% | impost_igr_signoff_9 |
| core_clk flat insertion / skew | 600 / 100 ps | 558.4 / 84.1 ps (slow), 361.1 / 73.7 ps (fast) | project clock report, routing run 8 |
| lane clocks flat insertion / skew | 350 / 80 ps | 198.5 / 5.2 ps (slow), 121.1 / 5.1 ps (fast) | project clock report, routing run 8 |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 246.0 / 120.4 ps (slow, unit 1's cut counter), all 88 met | project Gray-bus report, routing run 8 |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +30.0 ps (slow), hold +12.8 ps (fast); lane hold +11.7 ps (fast); every clock met | project flat timing, routing run 8 |
| flat timing, shift mode, slow / fast | 0 ps | hold +35.6 / +11.2 ps, setup met | project flat timing, routing run 8 |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: 133 of 133 endpoints a partition; top crossings and configuration word: 2,361 of 2,361 pins | project checks, routing run 8 |
| scan enable of every scan flop follows scan_en | every flop | 2,565 of 2,565 (partition), 28,959 of 28,959 (top) | project check, routing run 8 |
| SLVT share | 35% of cells | 8.5% top, 0.1% partition | project SLVT count, routing run 8 |
| outline | about 4:1, fixed at RTL freeze | 690 x 232.47 um (2.97:1): **taller than 4:1** | floorplan of routing run 8 |
| datapath band's horizontal cut | about 70% of tracks | 80.5% at x = 210.1 um: **missed** (run 7: 73.4%) | project floorplan check, routing run 8 |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 8 |
| scan chains flushed, routed netlists, two seeds or more | every bit, every seed | 4 chains (partition), 40 chains (top), no wrong bit with seed 1 or 2 | project scan flush of routing run 8's netlists, seeds 1 and 2 |
| four-state run after reset, two seeds or more | no unknown control output, every seed | none, both levels, seeds 1 and 2 | project four-state run, seeds 1 and 2 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run (run 9) |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100%, no drop | depth-2 test in the project checks of routing run 8 |
| latency, aligned lanes | 11 cycles | 11 (from the row's last word; 13 from a word's own lane), 6,319 words of the new odd-size cases | latency test on the cases of 8a5bf8a |
| top testbench | every run passes, 40 s in all | 12 of 12, 10.5 s | impost_igr_signoff_9 |
| top timing view against flat timing, every port, both corners | within a few ps (5 ps) | **missed**: up to 12.8 ps tighter where the view's early clock sets the check (slow; 8.4 ps fast), one scan output 4.1 ps looser (fast) | impost_igr_handoff_1 |
| CI | about 20 minutes | 12 min 32 s, PASS (fresh clone, empty home); the top's mutants read OPEN on their pending row | CI run of 90be96b |

## Open items

- The top's mutant draw catches 25 of 30 (sign-off run 9), one short of the 26 that sign-off asks for, so the top's sign-off fails on it. It now stands as a pending row, so later runs, the CI's function check of the top among them, read it as open. Run 7 caught 26 on the frozen RTL. The new survivor is in the restructured tracking unit (`rtl/igr_track.sv`, the item count at the fourth place of unit 2, `u_land0.g_unit[2]`): its `alone` term counts a packet end with no data ahead of it in the row, and at that place it would need the first three blocks of a row invalid. The reorder marks block 0 of a row invalid only in a marker row and block 1 never, and unit 2 reads places 2 and 3 of one port, so that row cannot occur; sign-off's equivalence proof did not settle it within its time. No test can catch that survivor, and the design and the draw stay as they are. The same term at places 1 and 2 is reached by a terminate right after the markers of a marker row, which no bench run had sent (with the term removed at places 1 to 3 of unit 2 in both halves, every run passed). The odd-size cases send such a packet on every port since commit 8a5bf8a, and `odd_sizes` then fails on that removal; a bench, coverage and mutant run (`--only`, not a sign-off; see the record of sign-off run 9, After the run) on the new cases passed the bench in 9.9 s, kept coverage at 99.1% and 97.3%, and drew the same 30 mutants with the same five survivors. The whole sign-off has not been run on the new cases.
- The other four survivors are those of run 7: deskew's marker hold (reached only with a marker spacing below the specification's minimum), a constant of unit 2's FIFO places in half 1 (with that unit's places set to 6 in 8x100G in both halves, every bench run and the 64-byte line-rate run of every mode still passed, so its FIFO never held more than two unread entries there), the quiet time of a partition's configuration sender (`u_lane1.u_cfg_send.quiet`) and a counter bit that needs 2^26 counts. For the quiet time, a directed sweep of 322 lane-reset timings against the handshake in RTL simulation ended with the new word every time, on the mutant too: the sender sends a word again when its input changed in the cycle of a start, which hides the mutant. The hazard that the quiet time guards against is a capture while the word changes, which RTL simulation does not show; the formal model of the handshake (see the specification, Formal models) covers it. The partition's one survivor is AM lock's overflow guard.
- The datapath band's worst cut is 80.5% of its tracks against about 70% (routing run 8; 73.4% in run 7 and 71% to 73% in runs 3 to 5). The router still finished with no violation. The rise came with the tracking unit's restructure and was not analysed further. The ECO stage of routing run 8 had to route three nets again that the router had taken round the register file row, in the channel above the partitions.
- The outline is 2.97:1, taller than the requirements' 4:1 (see the floorplan document, Open items).
- The top's static drop lies within 2%, at the register files, with little margin (see the table). The flow's own estimate on the placed grid (1.66%, 1.61%) reads lower than sign-off.
- The tree step adds 20,110 hold buffers and global route 10,205 more (routing run 8). Where they stand was not analysed.
- The layout flow's outcome is sensitive. In routing run 8 some memory clocks came out further ahead of the registers, and the core_clk skew read 106.1 ps flat until the ECO stage slowed four memory clock buffers (84.1 ps after). In routing run 7 a grid change moved the scan_clk trunk and global route's hold repair cost 141 ps of functional setup. Each was found by a project check after routing.
- The Gray buses' worst spread rose to 120.4 ps (unit 1's cut counter, slow) against 150 ps, from 67.3 ps in routing run 7.
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 118 of 6,319 words of the odd-size case take 12 or 13 cycles (244 of 9,603 before the cases changed), behind a lane that led its row by two or three cycles.
- The top's timing view takes the early clock about 11 ps (slow) and 7 ps (fast) earlier than flat timing does, so setup at its inputs and hold at its outputs read up to 12.8 ps tighter than the block, and its clock-to-output arcs are nominal, for the chip to derate. One scan output reads 4.1 ps looser at the fast corner. The cause inside the view was not traced (run impost_igr_handoff_1).
- `tests/track_equiv/run.sh` compares the tracking unit with the frozen commit's copy, so it needs the repository's history; it is not in CI.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, OpenSTA, Verilator, Python 3 with pytest, and the four tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches with coverage and mutants at both levels, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels and the floorplan check |
| `make` | builds both levels from the committed files |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make final-igr_lane` | the partition to GDS and its views for the top |
| `make impost_igr` | the top to GDS |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, constraints), checked, with the Gray-bus report and a manifest, in `build/handoff` |
| `make handoff-compare` | the top's timing views against flat timing of the routed top, port by port at both corners (see the run record impost_igr_handoff_1) |
| `make gray-bus-report` | the Gray-bus report of the routed top with its partitions at both corners, as `build/handoff/gray_bus_report.rst` |
| `tests/track_equiv/run.sh` | proves the tracking unit equal to the frozen commit's copy at its three widths (needs the repository's history) |
| `formal/check.sh` | the formal models of the configuration handshake and the elastic-buffer reset (outside CI; needs the rumur package) |

`build/` holds every result and is never committed.

## Documents

- [Specification](doc/specification.rst), with the formats, modes, clocks, datapath stages, sizes and formal models
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Floorplan](doc/floorplan.rst), with clocking and power
- [Integration notes](doc/integration.rst)
- [Release notes](doc/release_notes.rst), a draft for release 1.0
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
