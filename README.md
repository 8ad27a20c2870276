# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 10, flow of 9a70876)](doc/impost_igr_routed.png)

**Status: not signed off.** `make signoff` ran in a clean clone at commit 9a70876. Release 1.0 (tag `v1.0`) is a later commit that adds to it only documents, run records, the corrected pending row named below and the placement-stage range of CI's floorplan check (a new key in the partition's floorplan settings, which the floorplan script does not use, and a `--stage` option of the check, whose default is unchanged), so it builds the same layout. It rebuilt both levels from the committed files to GDS. The partition gave SIGNOFF PASS (run igr_lane_signoff_18), and its release run passed too. The top gave SIGNOFF FAIL (run impost_igr_signoff_10, routing run 10): 27 checks passed, among them the DRC deck, LVS trace, IR drop, electrical, timing, constraints, mutants (27 of 30) and coverage, and only `goals` failed, on the outline's area and aspect. Both are open items with pending rows, but the aspect's row named the goal without its item (`die_aspect/min`), so that miss read as unlisted; the row is corrected, and a partial run on the same build reads it as open (see the record of sign-off run 10). The machine's disk filled for several minutes during the call, from work beside it, so the top's run was started again by hand with the same command on the same build, and the project's checks ran after it with `make -k signoff-checks`. They passed except the floorplan check, on the outline and the datapath band's cut (70.4%), which are pending rows. The figures below are from these runs unless a row names another.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test, and each is shown equal to the frozen function. The tracking unit's admission and write position were restructured at commit c914878 for placed timing (`tests/track_equiv/run.sh`). The bank select of each stream was split along the SRAM row and the counter read chained along the partition row at commits 529b303 and 3f8dd7e, for the datapath band's cut (`tests/rtl_equiv/run.sh`).

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run. Sign-off run 10 and partition sign-off run 18 are the `make signoff` of commit 9a70876; routing run 10 is the same layout, built in a working tree to the same checksums of DEF, netlist and parasitics.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 25 checks (lock read in the working tree: LOCK PASS) | igr_lane_signoff_18 (make signoff at 9a70876) |
| partition release run | SIGNOFF PASS, nothing open | PASS, 26 checks | `signoff run --release` at 9a70876 |
| partition cells | 36,000 ceiling | 7,890 synthesized, 10,643 placed with taps | igr_lane_signoff_18 |
| partition placed utilization (cells and taps over the core, before fill) | 58%, 56% to 60% held | 57.8% of 3,090 um2 (46.494 x 69.12 um, 1.49:1) | project floorplan check, igr_lane_signoff_17 |
| partition setup (slow) / hold (fast) | 0 ps | +107.2 / +11.3 ps | igr_lane_signoff_18 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_18 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_18 |
| partition static IR drop | 1% | 0.39% | igr_lane_signoff_18 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; failed: goals (the outline's area and aspect, both open items; see Status) | impost_igr_signoff_10 (make signoff at 9a70876) |
| top release run | SIGNOFF PASS, nothing open | **not run**: a whole top run takes about 2.5 hours, one at a time, and the release run would also fail on the open outline goals | - |
| top cells, own logic | 186,000 ceiling | 94,278 counted by sign-off's size check (buffers and ties aside) of 94,587 synthesized; 135,077 placed | impost_igr_signoff_10 |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| outline, area / aspect | at most 140,000 um2 / 3.7 to 4.3 | 690 x 232.47 um, 160,404 um2 / 2.97: **missed** (pending); the 4:1 outlines tried did not route | impost_igr_signoff_10 goals; runs impost_igr_outline_1 to 6 |
| datapath band's horizontal cut at placement | about 70% of tracks | 70.4% at x = 145.1 um: **missed** by 0.4 points (81.5% before the bank select and counter chain) | project floorplan check, routing run 10 |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +49.4 / +11.4 ps, shift +376.7 / +11.4 ps | impost_igr_signoff_10 |
| top static IR drop | 2% (1% in a partition on top) | 1.78% VDD, 1.84% VSS | impost_igr_signoff_10 |
| top DRC deck, rules beyond a stock block's | none | none on 332 of 1,656 windows (267,873 markers in 15 rules that stock blocks break too) | impost_igr_signoff_10 |
| top LVS trace | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | impost_igr_signoff_10 |
| top power by the workload | reported | 426.3 mW (macros 361.0 mW, partitions at their own 6.16 mW) | impost_igr_signoff_10 |
| top placed WNS, core_clk (slow, before the tree) | about -5% of the period | +3.0 ps (0 endpoints) | routing run 10 |
| top router violations | 0 | 0 | routing run 10, impost_igr_signoff_10 |
| hold cells, tree step / global route | a few thousand | 4,691 / 6,381 (20,110 / 10,205 in routing run 8): **over** | impost_igr_hold_3 |
| top mutants caught | 85%, 70% in control | 90% (27 of 30), 90% (18 of 20) | impost_igr_signoff_10 |
| top coverage, lines and branches | 90% | 99.1%, 97.4% | impost_igr_signoff_10 |
| top testbench | every run passes, 40 s in all | 12 of 12, 16.3 s | impost_igr_signoff_10 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run |
| lanes 32 ns apart and 100 ppm off, every breakout mode, no block lost | every run passes | `skew_2x400` (ports 31.5, 30.9 ns apart), `skew_4x200` (31.5, 31.4, 21.3, 16.2 ns), `skew_8x100` (one lane a port, lanes offset by up to 31.5 ns): all pass, with lane clocks from -100 to +100 ppm; no block lost means every packet of the reference model arrives byte for byte and in order, no drop or cut is counted, and no lane error counter moves | sign-off bench of impost_igr_signoff_10 |
| core_clk flat insertion / skew | 600 / 100 ps | 525.0 / 73.0 ps (slow), 337.9 / 60.7 ps (fast) | project clock report, routing run 10 |
| lane clocks flat insertion / skew | 350 / 80 ps | 200.3 to 200.7 / 5.4 ps (slow), 120.4 to 120.5 / 5.5 ps (fast) | project clock report, routing run 10 |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 197.6 / 79.7 ps (slow), all 88 met | [Gray-bus report](runs/impost_igr_gray_bus_10.rst), routing run 10 |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +50.7 ps (slow), hold +12.1 ps (fast); lane hold +14.9 ps (fast); every clock met | project flat timing, impost_igr_signoff_10 build |
| flat timing, shift mode, slow / fast | 0 ps | scan_clk hold +39.8 / +14.6 ps, setup met | project flat timing, impost_igr_signoff_10 build |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: every endpoint a partition's scan flop; top crossings and configuration word: 2,361 of 2,361 pins | project checks, impost_igr_signoff_10 build |
| scan enable of every scan flop follows scan_en | every flop | pass at both levels | project check, impost_igr_signoff_10 build |
| SLVT share | 35% of cells | 11.4% top, 0.1% partition | project SLVT count, impost_igr_signoff_10 build |
| scan chains flushed, routed netlists, two seeds or more | every bit, every seed | 4 chains (partition), 40 chains (top), no wrong bit with seed 1 or 2 | project scan flush, impost_igr_signoff_10 build |
| four-state run after reset, two seeds or more | no unknown control output, every seed | none, both levels, seeds 1 and 2 | project four-state run, impost_igr_signoff_10 build |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100% in every mode, no drop | depth-2 test, impost_igr_signoff_10 build |
| latency, aligned lanes | 11 cycles | 11 from the row's last word (9 in the workload); from a word's own lane 13, 118 of 6,319 odd-size words over 11 | latency test at 9a70876 |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 10 |
| top timing view against flat timing, every port, both corners | within a few ps (5 ps) | **missed**: 49 of 86 port groups outside 5 ps, up to 15.4 ps tighter (slow), 1.2 ps looser at most | impost_igr_handoff_2 |
| CI | about 20 minutes | 17 min 8 s, PASS (fresh clone of the tag, empty home); 15 min 22 s on 09449ec | CI runs of v1.0 and 09449ec |

## Open items

- The outline is 690 x 232.47 um (160,404 um2, aspect 2.97) against the specification's goals of at most 140,000 um2 and 3.7 to 4.3. After the cut triage, outlines of about 4:1 were placed with the bank select split along the SRAM row and the counter chain: within both goals the band is at most about 48 um (54 um without an output band), and its worst cut still needed 96% to 97% of its tracks, with global route spilling into the strip under the partitions; 750 x 202.5 um (aspect 3.70, 151,875 um2) placed with its band at 87% of its tracks but did not converge in detailed routing in two runs (runs impost_igr_outline_1 to 6). The demand at the cut, 2,800 to 3,200 wires, is set by each half's 512-bit words (four realigned words, four bank write words and the read chain) and the lane buses. Both goals stand as pending rows.
- The datapath band's worst cut is 70.4% of its tracks at placement against about 70% (routing run 10), led by the reorder's words into the descramblers and decoders (739 wires) and the bank write words (632). It is a pending row of the floorplan check. The router finished with no violation.
- The block needs about 11,000 hold cells (4,691 at the tree step, 6,381 at global route) against a few thousand (runs impost_igr_hold_2 and 3). Of the tree step's, 2,709 end at endpoints that met the margin before the setup repair resized their paths, and global route's were not sorted by group. The largest negative sum before repair is at the AHB-Lite data phase registers in shift mode, whose port budgets count from the mean arrival of scan_clk.
- The top's timing view differs from flat timing by more than 5 ps on 49 of 86 port groups, up to 15.4 ps tighter where its early clock sets the check and its clock-to-output arcs are nominal, for the chip to derate (run impost_igr_handoff_2). The cause inside the view was not traced.
- The top's release run (`signoff run --release`) was not made: a whole top run takes about 2.5 hours, and the release bars would fail on the open outline goals.
- Three of the top's 30 drawn mutants survive (sign-off run 10): the tracking unit's end-item term at the fourth place of unit 2 (`rtl/igr_track.sv:176`), which needs three invalid blocks ahead of a packet end in one row that the reorder never gives; a constant of unit 2's FIFO places in half 1 (`rtl/igr_land.sv:73`), which only clobbers an entry three or more behind the write position, and no run's narrow FIFO held more than one unread entry after a pop (an argument backed by a probe, not a proof); and the quiet time of a partition's configuration sender (`u_lane1.u_cfg_send.quiet`), which a sweep of 322 lane-reset timings did not expose. A second configuration word pending at the sender while the receiver re-acknowledges a stale word was not tried. The counter bit that needed 2^26 counts left the draw with the counter chain; no counter can be preset, so such a bit stays out of a bench's reach. The partition's one survivor is AM lock's overflow guard.
- The case for survivor 4, a marker spacing below the minimum (`close_4x200` in `model_errors`), depends on a lag window one core cycle wide, which a change of partition or crossing latency can move; the case would still pass and stop catching the mutant. Lane 0 of half 0 never leads in it. The design finding behind it stands: an `AM_SPACING` below the specification's minimum is accepted, and a port can then align one marker interval off with no fault (see the specification, Deskew).
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 118 of 6,319 words of the odd-size case take 12 or 13 cycles, behind a lane that led its row by two or three cycles (latency test at 9a70876).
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
| `make impost_igr_hold_report` | the tree step's hold checks before repair and its hold buffers, by mode, corner, clocks and endpoint group |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, constraints), checked, with the Gray-bus report and a manifest, in `build/handoff` |
| `make handoff-compare` | the top's timing views against flat timing of the routed top, port by port at both corners |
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
- [Gray-bus report of routing run 10](runs/impost_igr_gray_bus_10.rst)
- [Release notes](doc/release_notes.rst) for release 1.0
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
