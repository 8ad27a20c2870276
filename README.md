# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 7, RTL of 69731ac)](doc/impost_igr_routed.png)

**Status: not signed off.** `make signoff` ran in a clean clone: at commit ef93754 it built both levels from the committed files, and at commit e3186cf (which changed only the pending list, so nothing was rebuilt) it gave the partition SIGNOFF PASS (run igr_lane_signoff_13) and the top SIGNOFF FAIL (run impost_igr_signoff_7, routing run 7, RTL of 69731ac): 28 checks passed, the DRC deck, LVS trace, IR drop, electrical and timing among them, and `constrained` failed on a shift-mode exception of this round (see Open items). The call stopped there; its project checks then ran in the same clone, and the datapath band's cut misses its target. The figures below are from commit e3186cf's runs unless a row names another.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 26 checks | igr_lane_signoff_13 (make signoff at e3186cf) |
| partition cells | 36,000 ceiling | 7,890 synthesized, 10,606 placed with taps and fill | igr_lane_signoff_13 |
| partition setup (slow) / hold (fast) | 0 ps | +96.3 / +10.5 ps | igr_lane_signoff_13 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_13 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_13 |
| partition static IR drop | 1% | 0.49% | igr_lane_signoff_13 |
| partition placed utilization | 58% sizing, 55% to 68% placed | 68.0% | igr_lane_signoff_13 |
| partition placed WNS, lane_clk / core_clk (slow) | about -5% of the period | +72.0 / +107.9 ps | CI placement of 1001e22 |
| top cells, own logic | 64,000 ceiling, 96,000 allowed | 91,533 counted by sign-off's size check (buffers and ties aside) of 91,784 synthesized | impost_igr_signoff_7 (size) |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed; failed: constrained (port_hold, 1,064 lane input ports, now a pending row); DRC deck, LVS trace, IR, electrical and timing pass | impost_igr_signoff_7 (make signoff at e3186cf) |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +26.5 / +4.7 ps, shift +224.4 / +4.7 ps | impost_igr_signoff_7 |
| top static IR drop | 2% (1% in a partition on top) | 1.82% VDD (12.8 mV), 1.84% VSS (12.9 mV), at register files | impost_igr_signoff_7 |
| top DRC deck, rules beyond a stock block's | none | none on 332 of 1,656 windows (303,610 markers in rules that stock blocks break too) | impost_igr_signoff_7 |
| top power by the workload | reported | 429.0 mW (macros 362.3 mW, partitions at their own 6.23 mW) | impost_igr_signoff_7 |
| top placed WNS, core_clk / lane clocks / hclk (slow, before the tree) | about -5% of the period | -80.6 ps (9 endpoints): **missed** / +155 ps / +391 ps | placement of impost_igr_route_7 |
| top router violations | 0 | 0 | impost_igr_route_7 |
| top setup (slow) / hold (fast), flow extraction | 0 ps | +8.8 / +6.3 ps | impost_igr_route_7 |
| top mutants caught | 85%, 70% in control | 86.7% (26 of 30), 90% (18 of 20) | impost_igr_signoff_7 |
| top coverage, lines and branches | 90% | 99.0%, 97.3% | impost_igr_signoff_7 |
| core_clk flat insertion / skew | 600 / 100 ps | 523.2 / 82.6 ps (slow), 320.9 / 44.9 ps (fast) | project clock report, routing run 7 |
| lane clocks flat insertion / skew | 350 / 80 ps | 198.5 / 5.2 ps (slow), 121.1 / 5.1 ps (fast) | project clock report, routing run 7 |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 204.7 / 67.3 ps (slow), all 88 met | project Gray-bus report, routing run 7 |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +24.2 ps (slow), hold +8.3 ps (fast); every clock met | project flat timing, routing run 7 |
| flat timing, shift mode, slow / fast | 0 ps | hold +35.6 / +11.7 ps, setup met | project flat timing, routing run 7 |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: 133 of 133 endpoints a partition; top crossings and configuration word: 2,361 of 2,361 pins | project checks, routing run 7 |
| SLVT share | 35% of cells | 8.7% top, 0.1% partition | project SLVT count, routing run 7 |
| outline | about 4:1, fixed at RTL freeze | 690 x 232.47 um (2.97:1): **taller than 4:1** | floorplan of routing run 7 |
| datapath band's horizontal cut | about 70% of tracks | 73.4%: **missed** (71% to 73% at 90 and 94 um band) | project floorplan check, routing run 7 |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 7 |
| scan chains flushed, routed netlists | every bit | 4 chains (partition), 40 chains (top), no wrong bit | project scan flush, routing run 7 |
| four-state run after reset | no unknown control output | none, both levels | project four-state run, routing run 7 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run (run 7) |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100%, no drop | depth-2 test in the CI run of b5ba09c |
| latency, aligned lanes | 11 cycles | 11 (from the row's last word; 13 from a word's own lane), 9,603 words | latency test in the clean clone's checks at e3186cf, odd_sizes |
| top testbench | every run passes, 40 s in all | 12 of 12, 15.3 s | impost_igr_signoff_7 |
| CI | about 20 minutes | 15 min 6 s, PASS (fresh clone, empty home) | CI run of b5ba09c |

## Open items

- The top's sign-off (run 7) fails one check, `constrained`: the shift constraints cut the hold check from the lane inputs (`lane<i>_data`, `lane<i>_valid`), which are still timed against scan_clk for setup, and the check refuses such ports (1,064 of them). That exception came in this round because global route's hold repair had padded lane 0's inputs against scan_clk and cost 141 ps of functional setup (first pass of routing run 7). The inputs reach only scan flops, so in shift mode they can be bounded as asynchronous inputs (a set_max_delay and no input delay), or keep their hold check with the layout meeting it; neither was run. It stands as a pending row, and no whole run has read that row yet.
- The project's own checks did not run in that `make signoff` call, which stopped at the top's sign-off. `make -k signoff-checks` in the same clone then ran them on that build (identical to the working build's DEF, netlist and SPEF by checksum): Gray buses, clock report, flat timing in both modes at both corners, the lane-input scan check, SLVT share, four-state runs and scan flushes passed, and the floorplan check failed on the band's cut alone. The latency test passed there too; the depth-2 test was still running when these notes were written, and passed in the CI run of b5ba09c. The configuration-word check (`scripts/shift_crossing_ends.tcl`, after e3186cf) ran in the working build.
- The top's placed WNS before the tree is -80.6 ps on core_clk (9 endpoints, placement of routing run 7), beyond about 5% of the period; the tree step's repair meets it (+8.8 ps after routing). The worst path runs from a decoder's block kind (`u_align0.u_decode.kind_q`) through 25 levels, most of them full adders, to a tracking unit's FIFO write position (`u_land0.g_unit[0].u_track.fifo_wr`). Shortening it is an RTL change after the freeze, with this report as its reason; it was not made.
- The datapath band's worst cut is 71% to 73% of its tracks against about 70%, at band heights of 90 um and 94 um alike (routing runs 3 to 5 and 7); every run routed with no violation.
- The outline is 2.97:1, taller than the requirements' 4:1 (see the floorplan document, Open items).
- The top's static drop (1.82% on VDD, 1.84% on VSS, sign-off run 7) lies within 2%, at the register files, with little margin. The flow's own estimate on the placed grid (1.66%, 1.61%) reads lower than sign-off.
- The tree step adds 17,228 hold buffers and global route 13,817 more (routing run 7). Where they stand was not analysed.
- The layout flow's outcome is sensitive: a grid change alone (routing run 7's first pass) moved the scan_clk trunk's routed arrival at partition 0, global route's hold repair then padded lane 0's inputs, and functional setup missed by 141 ps. The shift-mode hold check on the lane inputs, shown vacuous by a project check, is gone, but the same kind of padding can come back on any path whose shift-mode hold the routed tree upsets.
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 244 of 9,603 words of the odd-size case take 12 or 13 cycles, behind a lane that led its row by two or three cycles.
- Four of the top's 30 drawn mutants survive: deskew's marker hold (reached only with a marker spacing below the specification's minimum), the FIFO places of unit 2 in half 1 (a 200G port never fills that FIFO past 10 blocks), a partition's handshake quiet time (needs a lane reset in a window of a few ns) and a counter bit that needs 2^26 counts. The partition's one survivor is AM lock's overflow guard.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, OpenSTA, Verilator, Python 3 with pytest, and the four tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches with coverage and mutants at both levels, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels and the floorplan check |
| `make` | builds both levels from the committed files |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make final-igr_lane` | the partition to GDS and its views for the top |
| `make impost_igr` | the top to GDS |
| `formal/check.sh` | the formal models of the configuration handshake and the elastic-buffer reset (outside CI; needs the rumur package) |

`build/` holds every result and is never committed.

## Documents

- [Specification](doc/specification.rst), with the formats, modes, clocks, datapath stages, sizes and formal models
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Floorplan](doc/floorplan.rst), with clocking and power
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
