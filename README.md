# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 14, commit 8241d5f with the ECO step of 4e8991d)](doc/impost_igr_routed.png)

**Status: not signed off.** Nine faults of the function have been mended in the RTL since sign-off run 13 (see RTL freeze below), the last one after sign-off run 16: the tracking unit's doubt (8241d5f). The top was placed and routed again from synthesis of 8241d5f with the flow of 4e8991d (routing run 14). The sign-off command then ran on it at 8241d5f in the clean clone of sign-off run 16 and gave SIGNOFF OPEN (impost_igr_signoff_17): 26 checks passed, among them the DRC deck, LVS trace, IR drop, electrical, timing at three corners in both modes, constraints, crossings, equivalence, gate simulation and coverage, and two are open on pending rows: `goals` on the outline's area and aspect, and `mutants` with 24 of 30 caught against 26, the six survivors of sign-off run 16 at their new lines, all equivalent, one of them proved. The partition's inputs have not changed since 0bddb75, so its layout, views and sign-off (SIGNOFF PASS, igr_lane_signoff_21, read by the top's `levels` check) stand. The project's checks passed on the new build except the floorplan check, on the outline and the datapath band's cut (75.5%), which are pending rows. The hand-off views were not made again on routing run 14. Release 1.1 (tag `v1.1`, routing run 11) stays the release. One test is a listed miss: `+test=line_rate_skewed` drops one packet where no admission within the latency bound can keep it (see Open items). The figures below are from the runs of this build unless a row names another. The commits after 8241d5f change no design, constraint or layout input: they add a test of the testbench (`line_rate_skewed`), the pending rows' new figures, the pictures, run records and documents.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test, and each is shown equal to the frozen function unless it mends a fault of the function. The tracking unit's admission and write position were restructured at commit c914878 for placed timing (`tests/track_equiv/run.sh`). The bank select of each stream was split along the SRAM row and the counter read chained along the partition row at commits 529b303 and 3f8dd7e, for the datapath band's cut (`tests/rtl_equiv/run.sh`). Six faults seen at the ports were mended after sign-off run 13, each with a test that fails on 0e922d5 and passes after the mend: the partition's configuration sender sends its word again after a core reset that cut a transfer (625ff4f, `reset_core` and partition run `cut`); each side of the elastic buffer leaves reset only once the other side's pointer has crossed as zero, and a lane whose clock stops for 64 core cycles is flushed and relocks, so no word from before a reset or an outage is delivered (9e2d853, `reset_core`, `errors` and partition run `outage`); the deskew follows every lane's last marker at all times, so a search that starts between the marker words of one row finds no false skew, and lanes too far apart count one fault a marker period (df85aaf, `skew_4x200`); the stream frees a descriptor once its packet is complete and the one before it read (e406888, depth-2 test); and `DROP` counts every dropped packet of a row (b0cd209, `odd_sizes`). Two more were mended after that, each with a test that fails on 647a022 and passes after the mend: after a skew fault, a lane without a marker drops its next one only if its last marker is at least S/4 + 28 words old, so a lane that pauses and catches up no longer locks its port out (5273f32, `skew_2x400` and `skew_4x200`); and the tracking unit takes a packet that would leave one word too many waiting on trial and keeps it if the backlog has fallen by its first word, so a 64-byte packet behind an 80-byte packet in a burst of rows is no longer dropped (2c303f8, depth-2 test with `short_2x400`, and `odd_sizes` with case `burst_2x400`). One more was mended after sign-off run 16, with a test that fails on d0b1f6d and passes after the mend: a packet on trial whose first word leaves three words waiting is decided over the next two cycles instead of being dropped at once, and a drop then marks its first word in the block FIFO and takes the write position back, so packets of 80 to 200 bytes at line rate in 2x400G are no longer dropped in bursts of rows (8241d5f, depth-2 test with `mixed_2x400`, `spaced_2x400` and `doubt_2x400`, now also at `DESC_DEPTH` = 8). `tests/track_equiv/run.sh` proves the tracking unit with the trial switched off, which keeps a packet out of doubt too, equal to the frozen copy.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run. Sign-off run 17 on routing run 14 is recorded in `runs/impost_igr_signoff_17.rst`, sign-off run 16 on routing run 13 in `runs/impost_igr_signoff_16.rst`. Sign-off run 14 and partition sign-off run 21 are the `make signoff` of commit 0bddb75, recorded in `runs/impost_igr_signoff_14.rst`.

| target | limit | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 25 checks | igr_lane_signoff_21 (make signoff at 0bddb75) |
| partition release run | SIGNOFF PASS, nothing open | PASS, 26 checks | `signoff run --release` in a clean clone at 50dbfb6, whose build inputs the release commit leaves unchanged |
| partition cells | 36,000 ceiling | 7,908 synthesized, 10,701 placed with taps | igr_lane_signoff_21 |
| partition placed utilization (cells and taps over the core, before fill) | 58%, 56% to 60% held | 57.8% of 3,113 um2 | project floorplan check, igr_lane_signoff_21 build |
| partition setup (slow) / hold (fast) | 0 ps | +56.4 / +13.2 ps (the worst setup check is a lane error counter's carry) | igr_lane_signoff_21 |
| partition mutants caught | 85%, 70% in control | 96.7%, 100% | igr_lane_signoff_21 |
| partition coverage, lines and branches | 90% | 100%, 100% | igr_lane_signoff_21 |
| partition static IR drop | 1% | 0.46% | igr_lane_signoff_21 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 passed; open: mutants (24 of 30 against 26, the six survivors equivalent, one proved and five by argument) and goals (the outline's area and aspect), both pending rows | impost_igr_signoff_17 (routing run 14, at 8241d5f) |
| top release run | SIGNOFF PASS, nothing open | SIGNOFF FAIL on the two outline goals alone, 28 passed: the release bars fail an open item | impost_igr_signoff_12 (`signoff run --release` at the tag v1.1, routing run 11) |
| top cells, own logic | 186,000 ceiling | 105,812 counted by sign-off's size check (buffers and ties aside) of 106,112 synthesized; 149,168 placed (100,060 synthesized and 136,397 placed in sign-off run 16) | impost_igr_signoff_17 |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| outline, area / aspect | at most 140,000 um2 / 3.7 to 4.3 | 690 x 232.47 um, 160,404 um2 / 2.97: **missed** (pending); the 4:1 outlines tried did not route | impost_igr_signoff_17 goals; runs impost_igr_outline_1 to 6 |
| datapath band's horizontal cut at placement | about 70% of tracks | 75.5% at x = 535.85 um (4,031 wires): **missed** (pending); 75.8% in routing run 13, 74.0% in sign-off run 14's build and 70.4% in routing runs 10 to 12, before the last three and the six earlier mends of the function | project floorplan check, routing run 14, sign-off run 17's build |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | functional +22.5 / +9.3 ps, shift +305.2 / +9.3 ps, equal to the project's flat timing (+22.5 / +9.3 ps); +28.2 / +9.6 ps in sign-off run 16 | impost_igr_signoff_17 |
| top static IR drop | 2% (1% in a partition on top) | 1.83% on the worse rail | impost_igr_signoff_17 |
| top DRC deck, rules beyond a stock block's | none | none (279,693 markers in rules that stock blocks break too) | impost_igr_signoff_17 |
| top LVS trace | pass | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | impost_igr_signoff_17 |
| top power by the workload | reported | 431.9 mW (macros 361.9 mW) | impost_igr_signoff_17 |
| top placed WNS, core_clk (slow, before the tree) | about -5% of the period | -107.4 ps (1,904 endpoints, the block FIFO's data from the decoder's block kinds through the tracking unit's entry selects): **missed**; -93.1 ps in routing run 13 (the stream's fetch), +3.0 ps in routing runs 10 to 12; the tree step's repair left 4 endpoints and global route's 3, and the routed block met setup before the ECO step | routing run 14 |
| top router violations | 0 | 0 | impost_igr_signoff_17 |
| hold cells, tree step / global route / ECO step | a few thousand | 2,267 / 6,607 / 460, 9,334 in all (4,878 in routing run 13, 6,833 in sign-off run 14's build); global route's repair found 2,451 endpoints under its margin, against how many in routing run 13 was not read | routing run 14 |
| top mutants caught | 85%, 70% in control | 80.0% (24 of 30, one more proved equivalent by sign-off): **missed** (pending), 85% (17 of 20) in control; the six survivors are those of sign-off run 16 at their new lines, all equivalent (one proved, five by argument); the three control survivors are equivalent by argument, one of them new with the doubt | impost_igr_signoff_17 |
| top coverage, lines and branches | 90% | 99.3%, 98.1% | impost_igr_signoff_17 |
| top testbench | every run passes, 40 s in all | 12 of 12, 22.3 s of RTL simulation as sign-off reports it (33.2 s in sign-off run 16, beside other runs) | impost_igr_signoff_17 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run |
| lanes 32 ns apart and 100 ppm off, every breakout mode, no block lost | every run passes | `skew_2x400` (ports 31.5, 30.9 ns apart), `skew_4x200` (31.5, 31.4, 21.3, 16.2 ns), `skew_8x100` (one lane a port, lanes offset by up to 31.5 ns): all pass, with lane clocks from -100 to +100 ppm; no block lost means every packet of the reference model arrives byte for byte and in order, no drop or cut is counted, and no lane error counter moves | sign-off bench of impost_igr_signoff_17 |
| core_clk flat insertion / skew | 600 / 100 ps | 571.1 / 88.0 ps (slow), 374.7 / 86.2 ps (fast) | project clock report, routing run 14, sign-off run 17's build |
| lane clocks flat insertion / skew | 350 / 80 ps | 201.1 to 201.3 / 5.9 ps (slow), 119.9 to 120.0 / 6.0 ps (fast) | project clock report, routing run 14, sign-off run 17's build |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 190.6 / 70.9 ps (slow), 97.2 / 43.9 ps (fast), all 88 met | project Gray-bus report, routing run 14, sign-off run 17's build |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +22.5 ps (slow), hold +9.3 ps (fast); lane hold +14.2 ps (fast); every clock met | project flat timing, routing run 14, sign-off run 17's build |
| flat timing, shift mode, slow / fast | 0 ps | scan_clk hold +30.9 / +9.3 ps, setup met | project flat timing, routing run 14, sign-off run 17's build |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: every endpoint a partition's scan flop; top crossings and configuration word: 2,361 of 2,361 pins | project checks, routing run 14, sign-off run 17's build |
| scan enable of every scan flop follows scan_en | every flop | pass at both levels | project check, routing run 14, sign-off run 17's build |
| SLVT share | 35% of cells | 14.8% top, 0.2% partition | project SLVT count, routing run 14, sign-off run 17's build |
| scan chains flushed, routed netlists, two seeds or more | every bit, every seed | 4 chains (partition), 40 chains (top), no wrong bit with seed 1 or 2 | project scan flush, routing run 14, sign-off run 17's build |
| four-state run after reset, two seeds or more | no unknown control output, every seed | none, both levels, seeds 1 and 2 | project four-state run, routing run 14, sign-off run 17's build |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100% in every mode with 64-byte packets; no drop with 64- to 192-byte packets in 2x400G and 4x200G, `short_2x400` included, nor with 64 and 80 to 200 bytes in 2x400G (`mixed_2x400`, `spaced_2x400`, `doubt_2x400` aligned, and `mixed_2x400` and `doubt_2x400` with lanes up to 30 ns apart and the far end 100 ppm fast), at depths 2, 4 and 8; `line_rate_skewed` drops one packet (listed miss, see Open items) | depth-2 test, routing run 14, sign-off run 17's build (RTL of 8241d5f) |
| latency, aligned lanes | 11 cycles | 11 from the row's last word; from a word's own lane 14, 331 of 9,599 words of the odd-size run over 11 | latency test in the project's checks of routing run 14, sign-off run 17's build |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 14, sign-off run 17's build |
| top timing view against flat timing, every port, both corners | within a few ps (5 ps) | 0 of 86 port groups outside 5 ps, -1.8 to +2.0 ps (slow), -1.6 to +1.9 ps (fast), on routing run 13; not made again on routing run 14 | hand-off run 8 on routing run 13 |
| CI | about 20 minutes | 25 min 18 s, PASS (fresh clone of 6125b42, empty home, beside sign-off run 17 at 10 threads). The longest step is the top's function run with mutants (1,518 s); the depth-2 step, now with three builds, took 343 s; 18 min 47 s on 1b46bd5, before the last three mends lengthened the top's testbench | CI run of 6125b42 |

## Open items

- The outline is 690 x 232.47 um (160,404 um2, aspect 2.97) against the specification's goals of at most 140,000 um2 and 3.7 to 4.3. After the cut triage, outlines of about 4:1 were placed with the bank select split along the SRAM row and the counter chain: within both goals the band is at most about 48 um (54 um without an output band), and its worst cut still needed 96% to 97% of its tracks, with global route spilling into the strip under the partitions; 750 x 202.5 um (aspect 3.70, 151,875 um2) placed with its band at 87% of its tracks but did not converge in detailed routing in two runs (runs impost_igr_outline_1 to 6). The demand at the cut, 2,800 to 3,200 wires, is set by each half's 512-bit words (four realigned words, four bank write words and the read chain) and the lane buses. Both goals stand as pending rows.
- The datapath band's worst cut is 75.5% of its tracks at placement against about 70% (routing run 14, 4,031 wires at x = 535.85 um), and 75.8% in routing run 13 (4,047 wires at x = 144.85 um). It was 74.0% in sign-off run 14's build (3,950 wires at x = 201.35 um), where the cut triage's recipe counted the writer's words into the banks (681 wires), the reorder's words into the descramblers and decoders (654) and the decoders' blocks into tracking and realign (584), and 70.4% in routing runs 10 to 12, before the mends of the function. The triage was not run on routing runs 13 and 14. It is a pending row of the floorplan check. The router finished with no violation.
- Hold takes 9,334 buffers in routing run 14 (2,267 at the tree step, 6,607 at global route, 460 in the ECO step), against 4,878 in routing run 13; why global route's repair now finds 2,451 endpoints under its margin was not traced, and the router finished with no violation. Sign-off run 17 and the project's flat timing both read the fast hold at +9.3 ps. Earlier: 4,878 buffers in routing run 13 (6,833 in sign-off run 14's build, 4,104 in routing run 12), and sign-off and the project's flat timing both read the fast hold at +9.6 ps. The router's hold repair had padded endpoints that already met the margin (5,706 of global route's 6,381 buffers in routing run 10); it now mends only checks under the margin (runs impost_igr_hold_4 and impost_igr_route_11). Sign-off read the fast hold 5.3 ps below the project's flat timing in routing run 11 (+4.9 against +10.2 ps). The cause was the parasitics: the layout tool's extraction gave lighter clock nets and heavier data wires than OpenROAD's, which is the extraction in sign-off's run folder, and flat timing on OpenROAD's extraction of the same layout read +4.9 ps too (extraction record 1). The ECO step and the final SPEF now use OpenROAD's extraction, and routing run 12 reads +9.3 ps flat, where sign-off run 13 reads +9.3 ps as well, at a memory input of `u_land0`. In routing run 12 the worst hold fell from +10.1 to +0.1 ps between global route and the routed extraction, before the ECO step's repair. Hold report 5 traced that to global route's estimate, which prices the 3,461 nets of the clock networks 26% over the extraction in both resistance and capacitance, because its wires are longer and lie lower (40% of the clock wire on M2 and M3 against 24% routed), and prices the memory write-data nets of `u_land1` heavier too. Those memory inputs sat at 12 to 16 ps at global route, above its 10 ps repair margin, and came out at 0.1 to 6 ps. The same clock estimate grows the skew at the checks near the margin by 8.7 ps from the placement estimate to global route (15 ps was read in routing run 10). No change of the flow was tried for it. Hold report 5 was not made again on a later build. The partition's ECO step, parasitics and views still use the layout tool's extraction (its sign-off hold is +13.2 ps in igr_lane_signoff_21).
- The top's release run was made on the tag v1.1 (routing run 11, sign-off run 12) and failed on the open outline goals alone, as the release bars fail any open item. No release run was made on a later build.
- Six of the top's 30 drawn mutants survive in sign-off run 17, two more than the bars allow, so `mutants` is a pending row; sign-off proved a seventh equivalent (a constant bit of `back_write` in unit 3, `rtl/igr_track.sv:352`). The draw follows the RTL's text, so the mends changed it, and the six survivors are those of sign-off run 16 at their new lines. One came with the tracking unit's trial admission and is equivalent by argument: `pick_ahead[p] == 0` stuck at 0 in `pick_keep` of unit 0 in half 0 (`rtl/igr_track.sv:247`), since a place with nothing ahead always meets `pick_fits`, which compares `pick_ahead` with `room_for`, so the term adds nothing. Three stand from sign-off run 13: the tracking unit's end-item term at the fourth place of unit 2 (`rtl/igr_track.sv:173`), which needs three invalid blocks ahead of a packet end in one row that the reorder never gives; a constant of unit 2's FIFO places in half 1 (`rtl/igr_land.sv:79`), which `formal/unit_depth/run.sh` proves equivalent (it runs the tracking unit and the realigner from reset with blocks 2 and 3 invalid, as the decoder gives them in 8x100G, and takes the mode as fixed; the specification's bound of 6 waiting blocks in that mode is loose); and the quiet time of a partition's configuration sender (`u_lane1.u_cfg_send.quiet`), which guards against a word that changes while the receiver samples it, which a zero-delay simulation does not show. Two came with the earlier mends, and both are equivalent by argument: `port_locked[1]` inverted in half 0's deskew (`rtl/igr_deskew.sv:163`), since unit 1 is a port only in 8x100G, where its single lane's marker completes the search in the cycle after it is taken, so the unmatched-marker term that it gates never rises; and the first stage of the core side's lane-reset synchronizer in `u_lane1`'s elastic buffer stuck at 1 (`rtl/igr_reset_sync.sv:12`), which releases that side one edge early, after which it still waits for its copy of the write pointer to read zero. Sign-off's own proof left all of these undecided. The control draw catches 17 of 20 (18 of 20 in sign-off run 16). Bit 3 of a partition sender's quiet count increment inverted (`rtl/igr_cfg_send.sv:48`) survives and is equivalent, since the count then steps 0, 9, 2, 11, 4, 13, 6, 15, 8 and reaches 8, where the quiet time ends, after eight steps as before. `near` inverted in the admission of unit 3 in half 0 (`rtl/igr_track.sv:259`) survives and is equivalent by argument: it changes the admission only when `fits` is 0, and unit 3 runs only in 8x100G, where a row of two blocks that starts a packet has at most one word ahead and the backlog never exceeds two words, so `fits` is always 1. The third, new with the doubt, is `!keeps` stuck at 1 in `defer` of unit 1 in half 1 (`rtl/igr_track.sv:252`), equivalent by the same argument, since unit 1 runs only in 8x100G, where `fits` is always 1, so no packet goes on trial and `trial`, which `defer` needs, stays low. The partition's draw catches 29 of 30 (igr_lane_signoff_21).
- The case `close_4x200` (in `model_errors`) was written for a mutant of an earlier draw, at a marker spacing below the minimum. It depends on a lag window one core cycle wide, which a change of partition or crossing latency can move, and the mends changed both the partition and the deskew. The case still passes, and whether it still meets its window was not checked. Lane 0 of half 0 never leads in it. The design finding behind it, that an `AM_SPACING` below the specification's minimum is accepted and a port can then align one marker interval off with no fault (see the specification, Deskew), was not checked again on the mended deskew.
- The latency bound is met when counted from the last word of a row to leave its partition. Counted from the word's last block on its own lane, 331 of 9,599 words of the odd-size run take 12 to 14 cycles (latency test of sign-off run 17's build, whose odd-size run also plays `burst_2x400`; 277 of 9,580 took 12 or 13 in sign-off run 16's build). The 118 such words traced at commit 9a70876 each followed a lane that led its row by two or three cycles. The later counts were not traced.
- The top's timing view reads `scan_out` setup at the fast corner up to 1.9 ps looser than flat timing, on the unsafe side, from the partitions' boundary (hand-off run 8; 3.9 ps in hand-off run 7). The arcs of `scan_clk` come from a session with the test pins free and are not compared, and the typical views are not compared.
- The top's testbench has 12 runs, the most that sign-off accepts, so a further test must join an existing run or case.
- CI holds the top to its floorplan targets on its flow's settings and on its placed design, where the outline and the datapath band's cut stand as pending rows. The layers of the signal wiring and any signal wire in the reserved M7 stripes are checked only by `make signoff` on the routed top, because the placed design has no signal wiring.
- `tests/track_equiv/run.sh` and `tests/rtl_equiv/run.sh` compare units with an earlier commit's copy (the tracking unit's drop output, a count of the row's drops since b0cd209, is left out of the comparison), so they need the repository's history and are not in CI.
- The tracking unit's trial admission and doubt are covered by simulation alone: the realigner's wait assertion, the work bound, the doubt assertions (three words waiting when doubt starts and while it lasts) and the FIFO room assertion in every bench run, the depth-2 cases and the latency test. `tests/track_equiv/run.sh` switches them off (`PROVISIONAL` = 0), and no proof covers them; `formal/unit_depth/run.sh` models the FIFO mark but runs unit 2 in 8x100G only. The realigner's assertion holds the block that completes a word to two cycles in the FIFO, the bound that the latency needs, and the other blocks to three.
- A packet of an allowed size at line rate in 2x400G can still be dropped. Where five rows in a run finish eight words after a cycle with no word waiting, the realigner takes four in those cycles and one word more than the three that may wait is left, so any admission that keeps the latency bound must drop a packet there. `+test=line_rate_skewed` (`line_rate_all` with `spaced_2x400` also played with the far end 100 ppm fast and lanes up to 30 ns apart) shows it and fails: one packet of 4,340 dropped (port 0, packet 804; rows handing over 2, 1, 2, 1 and 2 words, traced at f4d3e80). It is a listed miss, run apart from the depth-2 run and CI. No aligned play of the depth-2 cases drops a packet. A packet that ends with two words in the row of its first word with three words waiting is still dropped at once, which no case was seen to do.
- A lane that pauses while its port is aligned can make the port count two faults in the marker period of the pause: the overflow that ends the alignment, and the skew fault of the paused lane's own marker of that row, which is held with full histories after the leading lanes' markers expired without an event. From the next period on the port counts at most one a period until it aligns. The pause test allows two in the first period and one in each later period, so it does not hold the design to at most one fault a period from the start of the lag.
- The deskew's pause test runs in 4x200G at `AM_SPACING` 512 and in 2x400G at 256, where the lags of 58 to 75 words come close to the rule's S/4 limit of 64. A lag of S/4 words or more would make the rule owe the wrong lane, as before the mend. No 2x400G case runs at 512.
- `DROP` adds one a cycle and up to 15 drops wait for it. Packets shorter than 64 bytes back to back can be dropped faster (up to 6.25 a cycle at 400G), so a long run of them is undercounted, as the interface states. No test leaves more than two drops waiting, so a change of the limit of 15 would go unseen.
- A stream keeps a copy of one descriptor a unit, so a unit can hold `DESC_DEPTH` + 1 packets in its banks.
- The deskew's reference model (`model/igr_model.py`) still drops every marker when a search restarts, unlike the design. The generated cases do not depend on it. A lane that stalls for less than 64 core cycles during a search can still count skew. The lane-reset check of the `skew_4x200` run was not seen to fail on the old design (it counted one fault there too). The opening times of that run rest on a delay of 8 ns from a `CTRL` write to the deskew, read from a run.
- A partition flushes a lane after 64 core cycles without a lane clock edge, while the deskew's timeout counts 64 cycles from the lane's last valid word. A clock that returns in the few cycles between the two can still deliver an old marker. The elastic buffer's read side leaving reset before the first write rests on edge counts (six lane edges against five core edges and the crossing), which hold while `lane_clk` is at most about 1.2 times `core_clk`. The buffer's model takes that order as given.
- CI's early check of the top reads the synthesized netlist with the partitions as black boxes. With the routed partition's views it fails on the functional false path to `scan_out*` (line 94 of the top's functional constraints), which matches no path before scan is stitched in layout, because the RTL ties `scan_out` low (early run on the netlist of 9927ef1 with the views of a partition routed from 625ff4f).
- The partition's sender repeats its word after a core reset until one is acknowledged. A fault that made it repeat forever would change nothing that a test can see. The `reset_core` cases that cut a transfer without a stopped clock hit the window at some offsets only.

## Building and testing

The project needs the machine's `signoff` command, OpenROAD-flow-scripts, OpenSTA, Verilator, Python 3 with pytest, and the four tools listed with their versions in [tools/README.rst](tools/README.rst), which holds every command line of synthesis, place and route, simulation and equivalence.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of sources and testbenches with coverage and mutants at both levels, the depth-2 throughput test, the partition through placement with its checks and equivalence, early sign-off of both levels, and the floorplan checks of the placed partition and of the top, on its flow's settings and on its placed design |
| `make` | builds both levels from the committed files |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks |
| `make final-igr_lane` | the partition to GDS and its views for the top |
| `make impost_igr` | the top to GDS |
| `make impost_igr_cut_triage` | the nets across the datapath band's worst cut at placement, grouped by the units they join |
| `make impost_igr_hold_report` | the tree step's hold checks before repair and its hold buffers, by mode, corner, clocks and endpoint group, and the slack of the endpoints behind buffers that no check under the margin explains |
| `make impost_igr_grt_hold_report` | the same for global route, reproduced on the tree step's database and checked against the flow's hold buffer count, with each check's change from the placement estimate |
| `make impost_igr_hold_trace` | the worst routed hold checks timed again on the placement and global-route estimates, split into clock, cell and wire terms by endpoint group (hold report 5) |
| `make handoff` | the hand-off views of both levels (database, DEF, GDS, LEF, Liberty at three corners, netlist, SPEF, constraints), checked, with the Gray-bus report and a manifest, in `build/handoff` |
| `make handoff-compare` | the top's timing views against flat timing of the routed top, port by port at both corners |
| `make handoff-levels` | the same comparison by level: the partition's view against the partition, the top's netlist with the partitions' views against flat timing, and the top's view against that netlist |
| `make gray-bus-report` | the Gray-bus report of the routed top with its partitions at both corners, as `build/handoff/gray_bus_report.rst` |
| `tests/track_equiv/run.sh` | proves the tracking unit equal to the frozen commit's copy at its three widths (needs the repository's history) |
| `tests/rtl_equiv/run.sh COMMIT MODULE...` | proves modules equal to their text at a commit (needs the repository's history) |
| `formal/check.sh` | the formal models of the configuration handshake and the elastic-buffer reset (outside CI; needs the rumur package) |
| `formal/unit_depth/run.sh` | proves that unit 2's block FIFO holds at most one unread entry in 8x100G, and that the proof fails for a bound of zero (outside CI; needs SymbiYosys) |

`build/` holds every result and is never committed.

## Documents

- [Specification](doc/specification.rst), with the formats, modes, clocks, datapath stages, sizes and formal models
- [Interface](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [Floorplan](doc/floorplan.rst), with clocking and power
- [Integration notes](doc/integration.rst)
- [Gray-bus report of routing run 12](runs/impost_igr_gray_bus_12.rst)
- [Release notes](doc/release_notes.rst) for release 1.1
- [Design review](doc/design_review.rst)
- [Project checks](scripts/README.rst) and [test cases](tests/cases/README.rst)
