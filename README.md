# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after placement](doc/impost_igr_placed.png)

**Status: not signed off.** The partition's layout passes every sign-off check except its constraint exceptions, and the top is placed but not yet routed. The open items are listed below.

## Targets and results

Figures come from the runs named in the last column, whose records are in `runs/`.

| target | limit | result | run |
|---|---|---|---|
| partition cells | 36,000 ceiling | 7,810 after synthesis, 9,609 placed | igr_lane_signoff_5 |
| top cells (own logic) | 64,000 ceiling, 96,000 allowed | 151,629 after synthesis: **missed** | impost_igr_place_3 |
| partition setup, slow corner | 0 ps | +71 ps | igr_lane_signoff_5 |
| partition hold, fast corner | 0 ps | +6.6 ps | igr_lane_signoff_5 |
| lane_clk insertion / skew in a partition | 350 / 80 ps | 193 / 5 ps | igr_lane_route_3 |
| partition static IR drop | 1% | 0.39% | igr_lane_signoff_3 |
| partition DRC, router violations | none beyond a stock block's | 0 | igr_lane_signoff_3 |
| top setup at placement, core_clk | 0 ps | -519 ps: **missed** | impost_igr_place_3 |
| datapath band's horizontal cut | 70% of tracks | 67% | impost_igr_place_3 |
| M7 tracks kept free | one third | 33.4% | impost_igr_place_3 |
| outline | about 690 x 172 um | 690 x 218 um: **grown** | impost_igr_place_3 |
| line rate, 64-byte packets at 400G | 99.5% | 100% in every mode, also at DESC_DEPTH = 2 | depth-2 test |

## Open items

- The top's own logic is 2.4 times its ceiling of cells, mostly in the back end of each half (block FIFOs and realigners sized for eight blocks in every port unit). The outline grew to 218 um in height to hold it.
- The top testbench fails most runs on deskew faults at start-up, and words of the odd-size case take up to 13 cycles against the latency bound of 11.
- The top is not yet through the clock tree, routing or sign-off, and the own checks of the flat clock trees, Gray buses and flat timing have run on the partition only.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, Verilator, Python 3 with pytest, and the tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels and the floorplan check |
| `make` | builds both levels from the committed files |
| `make final-igr_lane` | the partition to GDS and its views for the top |
| `make impost_igr` | the top through placement |
| `signoff run signoff/igr_lane.toml` | sign-off of the partition |
| `formal/check.sh` | the formal models of the configuration handshake and the elastic-buffer reset (outside CI) |

`build/` holds every result and is never committed.

## Documents

- [Specification](doc/specification.rst), with the formats, modes, clocks, datapath stages and formal models
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Floorplan](doc/floorplan.rst), with clocking and power
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
