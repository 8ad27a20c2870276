# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 11, flow of f9d7ac3)](doc/impost_igr_routed.png)

**Status: not signed off.** `make signoff` ran in a clean clone at commit b8d9199 and rebuilt both levels from the committed files to GDS. The partition gave SIGNOFF PASS (run igr_lane_signoff_19). The top gave SIGNOFF OPEN (run impost_igr_signoff_11, routing run 11): 27 checks passed, among them the DRC deck, LVS trace, IR drop, electrical, timing at three corners in both modes, constraints, mutants (27 of 30) and coverage, and `goals` is open on the outline's area and aspect, both listed in the pending file, so nothing failed that is not listed. Release 1.0's run read FAIL on the same misses, because the aspect's pending row named the goal without its item. The project's checks passed except the floorplan check, on the outline and the datapath band's cut (70.4%), which are pending rows. Release 1.1 (tag `v1.1`) is a later commit: it adds documents, run records and the hand-off views' timing fix of hand-off run 3, which changes only the views written for chip integration (the partition's views that the top's layout is built on stay byte for byte the same), so it builds the same layout. The partition's release run passed in a clean clone of 50dbfb6, whose build inputs the release commit leaves unchanged; the top's release run was not made (see the table). The figures below are from these runs unless a row names another.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test, and each is shown equal to the frozen function. The tracking unit's admission and write position were restructured at commit c914878 for placed timing (`tests/track_equiv/run.sh`). The bank select of each stream was split along the SRAM row and the counter read chained along the partition row at commits 529b303 and 3f8dd7e, for the datapath band's cut (`tests/rtl_equiv/run.sh`).

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run. Sign-off run 11 and partition sign-off run 19 are the `make signoff` of commit b8d9199. Routing run 11 is the same layout, built in a working tree to the same checksums of DEF, netlist and parasitics; it keeps the floorplan, placement and clock tree of routing run 10 and changes only the hold repair.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 25 checks (lock read in the working tree: LOCK PASS) | igr_lane_signoff_19 (make signoff at b8d9199) |
| partition release run | SIGNOFF PASS, nothing open | PASS, 26 checks | `signoff run --release` in a clean clone at 50dbfb6, whose build inputs the release commit leaves unchanged |
| partition cells | 36,000 ceiling | 7,890 synthesized, 10,643 placed with taps | igr_lane_signoff_19 |
| partition placed utilization (cells and taps over the core, before fill) | 58%, 56% to 60% held | 57.8% of 3,090 um2 (46.494 x 69.12 um, 1.49:1) | project floorplan check, igr_lane_signoff_17 |
| partition setup (slow) / hold (fast) | 0 ps | +107.2 / +11.3 ps | igr_lane_signoff_19 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_19 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_19 |
| partition static IR drop | 1% | 0.39% | igr_lane_signoff_19 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 passed; open: goals (the outline's area and aspect, both pending rows) | impost_igr_signoff_11 (make signoff at b8d9199) |
| top release run | SIGNOFF PASS, nothing open | **not run**: a whole top run takes over two hours, one runs at a time, and the time went to the `make signoff` of routing run 11; the release bars would fail on the open outline goals | - |
| top cells, own logic | 186,000 ceiling | 94,278 counted by sign-off's size check (buffers and ties aside) of 94,587 synthesized; 127,596 placed | impost_igr_signoff_11 |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| outline, area / aspect | at most 140,000 um2 / 3.7 to 4.3 | 690 x 232.47 um, 160,404 um2 / 2.97: **missed** (pending); the 4:1 outlines tried did not route | impost_igr_signoff_11 goals; runs impost_igr_outline_1 to 6 |
| datapath band's horizontal cut at placement | about 70% of tracks | 70.4% at x = 145.1 um: **missed** by 0.4 points (81.5% before the bank select and counter chain) | project floorplan check, routing runs 10 and 11 (one placement) |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +47.8 / +4.9 ps, shift +278.0 / +4.9 ps; the worst hold is at a memory input (`u_land1.g_bank[2].u_bank.u_ram0/wd_in[71]`), 5.3 ps below the project's flat timing | impost_igr_signoff_11 |
| top static IR drop | 2% (1% in a partition on top) | 1.78% VDD, 1.84% VSS | impost_igr_signoff_11 |
| top DRC deck, rules beyond a stock block's | none | none on 332 of 1,656 windows (269,251 markers in 15 rules that stock blocks break too) | impost_igr_signoff_11 |
| top LVS trace | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | impost_igr_signoff_11 |
| top power by the workload | reported | 425.9 mW (macros 361.0 mW, partitions at their own 6.16 mW) | impost_igr_signoff_11 |
| top placed WNS, core_clk (slow, before the tree) | about -5% of the period | +3.0 ps (0 endpoints) | routing runs 10 and 11 (one placement) |
| top router violations | 0 | 0 | routing run 11, impost_igr_signoff_11 |
| hold cells, tree step / global route / ECO step | a few thousand | 2,225 / 1,722 / 50, 3,997 in all (11,072 in routing run 10, 30,315 in routing run 8) | routing run 11, impost_igr_hold_4 |
| top mutants caught | 85%, 70% in control | 90% (27 of 30), 90% (18 of 20) | impost_igr_signoff_11 |
| top coverage, lines and branches | 90% | 99.1%, 97.4% | impost_igr_signoff_11 |
| top testbench | every run passes, 40 s in all | 12 of 12, 12.9 s | impost_igr_signoff_11 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run |
| lanes 32 ns apart and 100 ppm off, every breakout mode, no block lost | every run passes | `skew_2x400` (ports 31.5, 30.9 ns apart), `skew_4x200` (31.5, 31.4, 21.3, 16.2 ns), `skew_8x100` (one lane a port, lanes offset by up to 31.5 ns): all pass, with lane clocks from -100 to +100 ppm; no block lost means every packet of the reference model arrives byte for byte and in order, no drop or cut is counted, and no lane error counter moves | sign-off bench of impost_igr_signoff_11 |
| core_clk flat insertion / skew | 600 / 100 ps | 525.8 / 71.9 ps (slow), 338.0 / 59.8 ps (fast) | project clock report, routing run 11 |
| lane clocks flat insertion / skew | 350 / 80 ps | 200.3 to 200.7 / 5.4 ps (slow), 120.4 to 120.5 / 5.5 ps (fast) | project clock report, routing run 11 |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 180.9 / 77.7 ps (slow), all 88 met | [Gray-bus report](runs/impost_igr_gray_bus_11.rst), routing run 11 |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +50.2 ps (slow), hold +10.2 ps (fast); lane hold +14.9 ps (fast); every clock met | project flat timing, routing run 11 |
| flat timing, shift mode, slow / fast | 0 ps | scan_clk hold +30.2 / +10.4 ps, setup met | project flat timing, routing run 11 |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: every endpoint a partition's scan flop; top crossings and configuration word: 2,361 of 2,361 pins | project checks, impost_igr_signoff_11 build |
| scan enable of every scan flop follows scan_en | every flop | pass at both levels | project check, impost_igr_signoff_11 build |
| SLVT share | 35% of cells | 13.4% top, 0.1% partition | project SLVT count, impost_igr_signoff_11 build |
| scan chains flushed, routed netlists, two seeds or more | every bit, every seed | 4 chains (partition), 40 chains (top), no wrong bit with seed 1 or 2 | project scan flush, impost_igr_signoff_11 build |
| four-state run after reset, two seeds or more | no unknown control output, every seed | none, both levels, seeds 1 and 2 | project four-state run, impost_igr_signoff_11 build |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100% in every mode, no drop | depth-2 test, impost_igr_signoff_11 build |
| latency, aligned lanes | 11 cycles | 11 from the row's last word; from a word's own lane 13, 118 of 6,319 odd-size words over 11 | latency test in the project's checks of impost_igr_signoff_11 |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 10 (same outline and stripes) |
| top timing view against flat timing, every port, both corners | within a few ps (5 ps) | 0 of 86 port groups outside 5 ps, -2.4 to +3.5 ps (49 of 86 in release 1.0); each level's view also within 5 ps of its own reference | impost_igr_handoff_4 (runs 3 and 4 trace and fix the clock muxes' and joint inputs' arcs) |
| CI | about 20 minutes | 15 min 31 s, PASS (fresh clone of the tag v1.1, empty home); 13 min 1 s on 50dbfb6 | CI runs of v1.1 and 50dbfb6 |

## Open items

- The outline is 690 x 232.47 um (160,404 um2, aspect 2.97) against the specification's goals of at most 140,000 um2 and 3.7 to 4.3. After the cut triage, outlines of about 4:1 were placed with the bank select split along the SRAM row and the counter chain: within both goals the band is at most about 48 um (54 um without an output band), and its worst cut still needed 96% to 97% of its tracks, with global route spilling into the strip under the partitions; 750 x 202.5 um (aspect 3.70, 151,875 um2) placed with its band at 87% of its tracks but did not converge in detailed routing in two runs (runs impost_igr_outline_1 to 6). The demand at the cut, 2,800 to 3,200 wires, is set by each half's 512-bit words (four realigned words, four bank write words and the read chain) and the lane buses. Both goals stand as pending rows.
- The datapath band's worst cut is 70.4% of its tracks at placement against about 70% (routing runs 10 and 11, one placement), led by the reorder's words into the descramblers and decoders (739 wires) and the bank write words (632). It is a pending row of the floorplan check. The router finished with no violation.
- Hold now takes 3,997 buffers. The router's hold repair had padded endpoints that already met the margin, which took 5,706 of global route's 6,381 buffers in routing run 10 and was the only margin left for the hold that detailed routing takes. The repair now mends only checks under the margin, and the ECO step repairs to a 10 ps margin on the routed parasitics (runs impost_igr_hold_4 and impost_igr_route_11). The flow ends at that 10 ps (flat hold +10.2 ps against +12.1 ps before), and sign-off reads +4.9 ps at a memory input (below). Detailed routing and the ECO step's reroute take about 10 ps of hold, and on the checks near the margin the skew grows by about 15 ps between the placement estimate and global route; neither cause was traced.
- The top's release run (`signoff run --release`) was not made: a whole top run takes over two hours and one runs at a time, and the release bars would fail on the open outline goals.
- Three of the top's 30 drawn mutants survive (sign-off run 11): the tracking unit's end-item term at the fourth place of unit 2 (`rtl/igr_track.sv:176`), which needs three invalid blocks ahead of a packet end in one row that the reorder never gives; a constant of unit 2's FIFO places in half 1 (`rtl/igr_land.sv:73`), which only clobbers an entry three or more behind the write position, and no run's narrow FIFO held more than one unread entry after a pop (an argument backed by a probe, not a proof); and the quiet time of a partition's configuration sender (`u_lane1.u_cfg_send.quiet`), which a sweep of 322 lane-reset timings did not expose. A second configuration word pending at the sender while the receiver re-acknowledges a stale word was not tried. The counter bit that needed 2^26 counts left the draw with the counter chain; no counter can be preset, so such a bit stays out of a bench's reach. The partition's one survivor is AM lock's overflow guard.
- The case for survivor 4, a marker spacing below the minimum (`close_4x200` in `model_errors`), depends on a lag window one core cycle wide, which a change of partition or crossing latency can move; the case would still pass and stop catching the mutant. Lane 0 of half 0 never leads in it. The design finding behind it stands: an `AM_SPACING` below the specification's minimum is accepted, and a port can then align one marker interval off with no fault (see the specification, Deskew).
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 118 of 6,319 words of the odd-size case take 12 or 13 cycles, behind a lane that led its row by two or three cycles (latency test at 9a70876).
- The top's timing view reads `scan_out` setup at the fast corner up to 3.5 ps looser than flat timing, on the unsafe side, from the partitions' boundary (hand-off run 4). The arcs of `scan_clk` come from a session with the test pins free and are not compared. Sign-off's hold at the memory inputs reads 5.3 ps below the project's flat timing (+4.9 against +10.2 ps), where release 1.0 differed by 0.7 ps; the cause was not traced.
- `tests/track_equiv/run.sh` and `tests/rtl_equiv/run.sh` compare units with an earlier commit's copy, so they need the repository's history and are not in CI.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, OpenSTA, Verilator, Python 3 with pytest, and the four tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches with coverage and mutants at both levels, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels and the floorplan check |
| `make` | builds both levels from the committed files |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make final-igr_lane` | the partition to GDS and its views for the top |
| `make impost_igr` | the top to GDS |
| `make impost_igr_cut_triage` | the nets across the datapath band's worst cut at placement, grouped by the units they join |
| `make impost_igr_hold_report` | the tree step's hold checks before repair and its hold buffers, by mode, corner, clocks and endpoint group, and the slack of the endpoints behind buffers that no check under the margin explains |
| `make impost_igr_grt_hold_report` | the same for global route, reproduced on the tree step's database and checked against the flow's hold buffer count, with each check's change from the placement estimate |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, constraints), checked, with the Gray-bus report and a manifest, in `build/handoff` |
| `make handoff-compare` | the top's timing views against flat timing of the routed top, port by port at both corners |
| `make handoff-levels` | the same comparison by level: the partition's view against the partition, the top's netlist with the partitions' views against flat timing, and the top's view against that netlist |
| `make gray-bus-report` | the Gray-bus report of the routed top with its partitions at both corners, as `build/handoff/gray_bus_report.rst` |
| `tests/track_equiv/run.sh` | proves the tracking unit equal to the frozen commit's copy at its three widths (needs the repository's history) |
| `tests/rtl_equiv/run.sh COMMIT MODULE...` | proves modules equal to their text at a commit (needs the repository's history) |
| `formal/check.sh` | the formal models of the configuration handshake and the elastic-buffer reset (outside CI; needs the rumur package) |

`build/` holds every result and is never committed.

## Documents

- [Specification](doc/specification.rst), with the formats, modes, clocks, datapath stages, sizes and formal models
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Floorplan](doc/floorplan.rst), with clocking and power
- [Integration notes](doc/integration.rst)
- [Gray-bus report of routing run 11](runs/impost_igr_gray_bus_11.rst)
- [Release notes](doc/release_notes.rst) for release 1.1
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
