# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 5, RTL of 69731ac)](doc/impost_igr_routed.png)

**Status: not signed off.** The partition passes sign-off (run igr_lane_signoff_10, and run 11 on the same layout at commit 9f6383c). The top is routed from the RTL of commit 69731ac, which is frozen (routing run 5), and its sign-off run 3 (commit a009a8c, every check but the DRC deck) gives the figures below and ends SIGNOFF FAIL; the checks still open are listed in `signoff/pending` and under Open items.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | igr_lane_signoff_11 (9f6383c; layout of run 10) |
| partition cells | 36,000 ceiling | 7,890 synthesized, 10,606 placed with taps and fill | igr_lane_signoff_10 |
| partition setup (slow) / hold (fast) | 0 ps | +96.3 / +10.5 ps | igr_lane_signoff_10 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_10 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_10 |
| partition static IR drop | 1% | 0.49% | igr_lane_signoff_10 |
| partition placed utilization | 58% sizing, 55% to 68% placed | 68.0% | igr_lane_signoff_10 |
| partition placed WNS, lane_clk / core_clk (slow) | about -5% of the period | +72.0 / +107.9 ps | CI placement of 1001e22 |
| top cells, own logic | 64,000 ceiling, 96,000 allowed | 91,832 synthesized | synthesis of 69731ac (sign-off run 3, size) |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 checks passed; electrical failed (now a pending row), ir and record open, mutants open on the older bench (passed in run 4); DRC deck not run | impost_igr_signoff_3 (a009a8c, DRC deck left out) |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +37.9 / +5.6 ps, shift +277.4 / +5.6 ps | impost_igr_signoff_3 |
| top static IR drop | 2% (1% in a partition on top) | 2.52% VDD, 3.17% VSS: **missed** | impost_igr_signoff_3 |
| top gate-level runs, power, equivalence, crossings, routing, LVS trace, clocks, constraints, levels | pass | pass; power 429.2 mW by the workload, partitions at their own 6.23 mW | impost_igr_signoff_3 |
| top placed WNS, core_clk / lane clocks / hclk (slow, before the tree) | about -5% of the period | -80 ps (7 endpoints) / +155 ps / +392 ps | placement of impost_igr_route_5 |
| top router violations | 0 | 0 | impost_igr_route_5 |
| top setup (slow) / hold (fast), flow extraction | 0 ps | +24.3 / +1.3 ps | impost_igr_route_5 |
| top mutants caught | 85%, 70% in control | 86.7% (26 of 30), 90% | impost_igr_signoff_4 (1b797f6, function checks only) |
| top coverage, lines and branches | 90% | 99.0%, 97.3% | impost_igr_signoff_4 |
| core_clk flat insertion / skew | 600 / 100 ps | 544.2 / 74.3 ps (slow), 354.7 / 61.5 ps (fast) | project clock report, routing run 5 |
| lane clocks flat insertion / skew | 350 / 80 ps | 198.5 / 5.2 ps (slow) | project clock report, routing run 5 |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 298 / 173 ps: **2 buses missed** (unit6.deskew_err, unit7.cut, slow) | project Gray-bus report, routing run 5 |
| flat timing, functional, slow / fast | 0 ps | setup +38.0 ps (core_clk), hold +8.2 ps (fast) | project flat timing, routing run 5 |
| flat timing, shift mode | 0 ps | hold -95.3 ps slow, -63.6 ps fast: **missed** | project flat timing, routing run 5 |
| SLVT share | 35% of cells | 0.1% top | project SLVT count, routing run 5 |
| outline | about 4:1, fixed at RTL freeze | 690 x 232.47 um (2.97:1): **taller than 4:1** | floorplan of routing run 5 |
| datapath band's horizontal cut | about 70% of tracks | 73.3%: **missed** (71% at 90 and 94 um band) | project floorplan check, routing run 5 |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 5 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run (run 3) |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100%, no drop | depth-2 test in the CI run of 1001e22 |
| latency, aligned lanes | 11 cycles | 11 (from the row's last word) | latency test on 1b797f6, odd_sizes |
| top testbench | every run passes, 40 s in all | 12 of 12, 13.3 s | impost_igr_signoff_4 |

## Open items

- The top's sign-off has not given a verdict on the current layout with every check. Run 3 left out the DRC deck, whose 304 windows take longer than a session on this machine; its other checks took 2 h 45 min, most of it in the timing audit. Run 1, on the RTL of 317d64c, found markers of `V7.M8.AUX.2` and `V6.S.1-2-3` in the supply stacks from M6 to M9, and the deck on a 20 um clip of routing run 2 found `V7.M8.AUX.2` at the stacks under an M9 strap again. That rule asks every V7 cut to be exactly as wide as its M8 shape across the shape's direction. The partition, whose grid ends on M6, passes the deck; the top's stacks must be drawn again for that rule, and the deck run to its end.
- Flat timing in shift mode misses hold by 95 ps (slow) and 64 ps (fast) at the partitions' configuration synchronizers: in the routed top, scan_clk reaches the partitions' lane-side registers about 280 ps after their core-side registers, while the tree step had balanced the partitions' two clock pins within 20 ps on its estimate. The synchronizers' first stages are scan flops whose D input captures nothing in shift mode, as at the top, but the partition's constraints do not say so, and the balance is not repeated on the routed parasitics.
- Two of the 88 Gray buses (the port counters unit6.deskew_err and unit7.cut) spread over 173 ps and 171 ps at the slow corner, against 150 ps. The top's port counters and their synchronizers are not grouped by placement as the lane counters are.
- The datapath band's worst cut is 71% to 73% of its tracks against about 70%, at band heights of 90 um and 94 um alike (routing runs 3 to 5); every run routed with no violation.
- The top's static drop is 2.52% on VDD and 3.17% on VSS (sign-off run 3), against 2%, at the register files just above the partitions. Fixing the M9 straps took VSS down from 4.27% (run 2); the flow's own estimate, 1.2%, does not see this region's drop, so the grid over the register file row needs its own analysis.
- Four output ports (`out0_data[241]`, `[244]`, `[372]` and `out0_valid`) met logic with no buffer in sign-off run 3, because the repairs had removed their port buffers. Restoring and holding a buffer at every output port in the tree step (244 ports, routing run 6) routed with no violation, but global route's hold repair then put delay cells on twelve lane-0 inputs and setup missed by 81 ps there, so that change was not kept.
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 244 of 9,603 words of the odd-size case take 12 or 13 cycles, behind a lane that led its row by two or three cycles.
- Four of the top's 30 drawn mutants survive: deskew's marker hold (reached only with a marker spacing below the specification's minimum), the FIFO places of unit 2 in half 1 (a 200G port never fills that FIFO past 10 blocks), a partition's handshake quiet time (needs a lane reset in a window of a few ns) and a counter bit that needs 2^26 counts.
- `make ci` passed in a fresh clone of 1001e22 with an empty home in 45 minutes, over the 20-minute aim: the depth-2 throughput test took 26 minutes and the top's function checks with mutants 13.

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
