# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 1, RTL of 317d64c)](doc/impost_igr_routed.png)

**Status: not signed off.** The partition passes sign-off (run igr_lane_signoff_8, commit cfa78db). The top is routed, on the RTL of commit 317d64c, and its first sign-off run lists the misses in `signoff/pending`; the RTL has moved on since (back end reduced in area, latency and start-up faults fixed), and the top's layout has not yet been rebuilt from it.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 26 checks | igr_lane_signoff_8 (cfa78db) |
| partition cells | 36,000 ceiling | 7,883 synthesized, 10,616 placed with taps and fill | igr_lane_signoff_8 |
| partition setup (slow) / hold (fast) | 0 ps | +45.2 / +10.9 ps | igr_lane_signoff_8 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_8 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_8 |
| partition static IR drop | 1% | 0.54% | igr_lane_signoff_8 |
| lane_clk insertion / skew in a partition | 350 / 80 ps | 182 / 5 ps | project clock report on the partition's final layout of 07:21 (before cfa78db) |
| Gray buses in the partition: delay / spread | 800 / 150 ps | 395 / 36 ps | project Gray-bus report on the partition's final layout of 07:21 (before cfa78db) |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 (the count moves less than synthesis's spread) | specification, Sizes |
| partition placed WNS, lane_clk / core_clk (slow) | about -5% of the period | +34 / +110 ps | igr_lane_place_4 |
| top placed WNS, core_clk / lane clocks / hclk (slow) | about -5% of the period | +23 / at least +161 / +343 ps | impost_igr_place_4 (RTL of 317d64c) |
| top cells, own logic | 64,000 ceiling, 96,000 allowed | 122,473 synthesized: **missed** | synthesis of a8a3f65's RTL |
| top sign-off | SIGNOFF PASS | stopped in DRC, misses in `signoff/pending` | impost_igr_signoff_1 (layout of 317d64c) |
| top setup (slow) / hold (fast), functional | 0 ps | +59.6 / +13.5 ps | impost_igr_signoff_1 |
| top hold, shift mode | 0 ps | -1.53 ns: **missed** | impost_igr_signoff_1 |
| top router violations | 0 | 0 | impost_igr_route_1 |
| core_clk flat insertion / skew | 600 / 100 ps | 513 / 82 ps (slow) | project clock report on the routed top |
| lane clocks flat insertion / skew | 350 / 80 ps | 194 / 5 ps (slow) | project clock report on the routed top |
| Gray buses, all 88, both corners | 800 / 150 ps | 191 / 50 ps, before routing | project Gray-bus report on the top's clock-tree database |
| datapath band's horizontal cut | 70% of tracks | 67% | impost_igr_place_3 |
| M7 tracks kept free | one third | 33.4% | impost_igr_place_3 |
| outline | about 690 x 172 um | 690 x 218 um: **grown** | impost_igr_place_3 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100%, no drop | depth-2 test on the RTL of 579d344 |
| latency, aligned lanes | 11 cycles | 11 (from the row's last word) | latency test of a343533, odd_sizes |
| top testbench | every run passes | 12 of 12 | testbench of a28e5c5 on the RTL of 579d344 |

## Open items

- The top's own logic is about 1.9 times the ceiling that sign-off allows, and the outline grew to 218 um in height to hold it. About 62,000 cells are the two halves' back ends, 24,000 their fronts and 18,000 the counters and their synchronizers.
- The top's layout and first sign-off run are on the RTL of 317d64c; its testbench, gate-level and power checks failed there on the start-up deskew fault that later commits fix. The misses of that run are listed in `signoff/pending` with their causes, among them hold in shift mode, scan_clk's slew across the block, the partitions' views that carry both modes' clock pins, and IR drop beside the register files.
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 192 of 6,585 words of the odd-size case take 12 or 13 cycles, behind a lane that led its row by two or three cycles.
- Flat timing across the hierarchy was run only before routing: fast-corner hold in functional mode missed by 6.9 ps and shift-mode hold by 589 ps.
- Mutants and coverage of the top were not yet judged on its current RTL, and CI draws mutants at the partition only.
- The top's floorplan targets are written down (`flow/impost_igr/targets.json`) but not checked in CI, because the floorplan check reads only the partition's settings.
- RTL freeze is not declared.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, OpenSTA, Verilator, Python 3 with pytest, and the four tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches, mutants at the partition, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels and the floorplan check |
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
