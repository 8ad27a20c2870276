# IMPOST-IGR

IMPOST-IGR is the ingress of one 800G Ethernet lane group on ASAP7. Eight lanes arrive on their own recovered clocks (830.08 MHz), each as a 132-bit word of 64b/66b blocks. A hardened lane partition, `igr_lane`, placed eight times, gets block lock and marker lock on its lane, checks BIP-8, counts errors and moves the aligned blocks into the 1.0 GHz core clock. The top, `impost_igr`, deskews the lanes of each port on 24 register-file macros, reorders, descrambles and decodes them for the breakout mode (2x400G, 4x200G or 8x100G), realigns each packet to start a 64-byte word and lands it cut-through in eight banks of 16 SRAM macros, from which two 512-bit valid/ready streams carry the packets out. A 32-bit AHB-Lite port sets the mode and reads the counters.

![The top after routing (routing run 16, commit 80437be with the ECO step of 4e8991d)](doc/impost_igr_routed.png)

**Status: not signed off.** Ten faults of the function have been mended in the RTL since sign-off run 13 (see RTL freeze below), the last one after sign-off run 17: the tracking unit holds a row for a cycle rather than drop a packet of a line-rate size (1fe9096, da9ada3, 80437be). The top was placed and routed from synthesis of da9ada3 (routing run 15), which missed setup by 77.1 ps after the ECO step, and again from synthesis of 80437be with the flow of 4e8991d (routing run 16), which met it: +12.2 ps setup and +10.1 ps hold, no router violation. The sign-off command was started on routing run 16 at 80437be (impost_igr_signoff_18) and was killed by the machine's memory limit about 80 minutes in, with CI's simulator builds beside it, so it gave no verdict and no record. Before that, 19 of its checks passed (design, size, structure, placement, crossings, equiv, rtl, coverage, bench, grid, electrical, parasitics, slack, corners, gatesim, power, macros, ir, drc) and `mutants` was open on its pending row (24 of 30, the same count as sign-off run 17). `routing`, `lvs`, `clocks`, `sdc`, `constrained`, `exceptions`, `levels` and `goals` did not report in it. A run of `routing`, `lvs`, `clocks`, `levels` and `goals` alone (`--only`, its own folder) was started afterwards: `lvs` passed, and the others had not reported when the session ended. No whole run was made again. The last whole top run is sign-off run 17 (SIGNOFF OPEN on the pending mutants and outline rows) on routing run 14, whose RTL (8241d5f) drops packets that this build keeps. The partition's inputs have not changed since 0bddb75, and its sign-off (SIGNOFF PASS, igr_lane_signoff_21) stands for them; make built it again on a new machine, and whether the rebuilt layout equals the signed-off one was not compared, since sign-off's `levels` check did not report. The project's checks on routing run 16 passed except the floorplan check, on the outline and the datapath band's cut (75.2%), which are pending rows, and the latency test's run of the aligned mixes, a listed miss (see Open items). CI passed on db37c7d. The hand-off views were not made again after routing run 13. Release 1.1 (tag `v1.1`, routing run 11) stays the release. Figures below are from routing run 16 and its checks where a row says so, and from sign-off run 17 on routing run 14 where the check did not report in run 18.

**RTL freeze** is declared at commit 69731ac with the outline of 690 x 232.47 um. Later RTL changes need a reason from a report, a review finding or a failing test, and each is shown equal to the frozen function unless it mends a fault of the function. The tracking unit's admission and write position were restructured at commit c914878 for placed timing (`tests/track_equiv/run.sh`). The bank select of each stream was split along the SRAM row and the counter read chained along the partition row at commits 529b303 and 3f8dd7e, for the datapath band's cut (`tests/rtl_equiv/run.sh`). Six faults seen at the ports were mended after sign-off run 13, each with a test that fails on 0e922d5 and passes after the mend: the partition's configuration sender sends its word again after a core reset that cut a transfer (625ff4f, `reset_core` and partition run `cut`); each side of the elastic buffer leaves reset only once the other side's pointer has crossed as zero, and a lane whose clock stops for 64 core cycles is flushed and relocks, so no word from before a reset or an outage is delivered (9e2d853, `reset_core`, `errors` and partition run `outage`); the deskew follows every lane's last marker at all times, so a search that starts between the marker words of one row finds no false skew, and lanes too far apart count one fault a marker period (df85aaf, `skew_4x200`); the stream frees a descriptor once its packet is complete and the one before it read (e406888, depth-2 test); and `DROP` counts every dropped packet of a row (b0cd209, `odd_sizes`). Two more were mended after that, each with a test that fails on 647a022 and passes after the mend: after a skew fault, a lane without a marker drops its next one only if its last marker is at least S/4 + 28 words old, so a lane that pauses and catches up no longer locks its port out (5273f32, `skew_2x400` and `skew_4x200`); and the tracking unit takes a packet that would leave one word too many waiting on trial and keeps it if the backlog has fallen by its first word, so a 64-byte packet behind an 80-byte packet in a burst of rows is no longer dropped (2c303f8, depth-2 test with `short_2x400`, and `odd_sizes` with case `burst_2x400`). One more was mended after sign-off run 16, with a test that fails on d0b1f6d and passes after the mend: a packet on trial whose first word leaves three words waiting is decided over the next two cycles instead of being dropped at once, and a drop then marks its first word in the block FIFO and takes the write position back, so packets of 80 to 200 bytes at line rate in 2x400G are no longer dropped in bursts of rows (8241d5f, depth-2 test with `mixed_2x400`, `spaced_2x400` and `doubt_2x400`, now also at `DESC_DEPTH` = 8). One more was mended after sign-off run 17, with tests that fail on f1b8858 and pass after the mend: a row that would drop a packet on trial or in doubt is held for a cycle and taken again, unless the packet is 65 to 79 or 129 bytes long, and such a packet that ends in doubt is now dropped rather than kept, so packets of line-rate sizes in runs of rows that finish more words than may wait are no longer dropped, aligned or skewed, and no word takes over 13 cycles from its own lane (1fe9096, da9ada3 and 80437be, depth-2 test with `quartet_2x400` and the skewed `spaced_2x400`, latency test with its own-lane limit of 13). `tests/track_equiv/run.sh` proves the tracking unit with the trial switched off, which keeps a packet out of doubt and every row from being held, equal to the frozen copy.

## Targets and results

Each figure names the run that made it; the records are in `runs/`, and `runs/runs.csv` holds one line a run. Routing runs 15 and 16 and the checks of sign-off run 18, which did not finish, are recorded in `runs/impost_igr_signoff_18.rst`, sign-off run 17 on routing run 14 in `runs/impost_igr_signoff_17.rst`, sign-off run 16 on routing run 13 in `runs/impost_igr_signoff_16.rst`. Sign-off run 14 and partition sign-off run 21 are the `make signoff` of commit 0bddb75, recorded in `runs/impost_igr_signoff_14.rst`.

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
| top sign-off | SIGNOFF PASS | **not run to the end on the current build**: sign-off run 18 (routing run 16, at 80437be) was killed by the memory limit after 19 checks passed and `mutants` stood open on its pending row; 8 checks did not report. Last whole run: SIGNOFF OPEN, 26 passed, open mutants and goals, both pending rows | impost_igr_signoff_18 (partial); impost_igr_signoff_17 (routing run 14, at 8241d5f) |
| top release run | SIGNOFF PASS, nothing open | SIGNOFF FAIL on the two outline goals alone, 28 passed: the release bars fail an open item | impost_igr_signoff_12 (`signoff run --release` at the tag v1.1, routing run 11) |
| top cells, own logic | 186,000 ceiling | 108,435 synthesized, passed by sign-off run 18's size check; in sign-off run 17, 105,812 counted (buffers and ties aside) of 106,112 synthesized and 149,168 placed | routing run 16, impost_igr_signoff_18 (size), impost_igr_signoff_17 |
| descriptor queue depth, DESC_DEPTH | 2 to 8 | 4 | specification, Sizes |
| outline, area / aspect | at most 140,000 um2 / 3.7 to 4.3 | 690 x 232.47 um, 160,404 um2 / 2.97: **missed** (pending); the 4:1 outlines tried did not route | impost_igr_signoff_17 goals; runs impost_igr_outline_1 to 6 |
| datapath band's horizontal cut at placement | about 70% of tracks | 75.2% at x = 188.35 um (4,015 wires): **missed** (pending); 78.8% in routing run 15, 75.5% in routing run 14, 75.8% in routing run 13, 74.0% in sign-off run 14's build and 70.4% in routing runs 10 to 12, before the last four and the six earlier mends of the function | project floorplan check, routing run 16, sign-off run 18's build |
| top setup (slow) / hold (fast), both modes, sign-off extraction | 0 ps | met in every mode at every corner (sign-off run 18's `slack` check passed; its figures were not written before the run was killed); the project's flat timing reads +12.4 / +9.6 ps. Sign-off run 17 on routing run 14: functional +22.5 / +9.3 ps, shift +305.2 / +9.3 ps | impost_igr_signoff_18 (slack), impost_igr_signoff_17 |
| top static IR drop | 2% (1% in a partition on top) | within the limit (sign-off run 18's `ir` check passed); 1.83% on the worse rail in sign-off run 17 | impost_igr_signoff_18 (ir), impost_igr_signoff_17 |
| top DRC deck, rules beyond a stock block's | none | none (279,950 markers in rules that stock blocks break too) | impost_igr_signoff_18 (drc) |
| top LVS trace | pass | pass, 7 of 7 items (metal and vias traced to the cells' pins; the kit has no LVS deck) | `signoff run --only routing,lvs,clocks,levels,goals` on routing run 16 |
| top power by the workload | reported | reported by sign-off run 18's `power` check, not written out before the run was killed; 431.9 mW (macros 361.9 mW) in sign-off run 17 | impost_igr_signoff_17 |
| top placed WNS, core_clk (slow, before the tree) | about -5% of the period | -122.5 ps (3,247 endpoints; the stream's fetch, and the tracking unit's hold register into its write position at -121.9 ps): **missed**; -150.4 ps in routing run 15, -107.4 ps in routing run 14, -93.1 ps in routing run 13, +3.0 ps in routing runs 10 to 12; global route's repair reached +13.1 ps, the routed block missed by 17.7 ps on one endpoint (`out0_ready` into the stream's output gate), and the ECO step's copy of that gate's enable closed it | routing run 16 |
| top router violations | 0 | 0 (the router's count; sign-off's `routing` check did not report on this build) | routing run 16 |
| hold cells, tree step / global route / ECO step | a few thousand | 3,973 / 2,703 / 90, 6,766 in all (9,334 in routing run 14, 4,878 in routing run 13) | routing run 16 |
| top mutants caught | 85%, 70% in control | 80.0% (24 of 30): **missed** (pending), 85% (17 of 20) in control; the six survivors are equivalent, one proved by `formal/unit_depth/run.sh` and five by argument, and so are the three control survivors | impost_igr_signoff_18 (mutants) |
| top coverage, lines and branches | 90% | passed in sign-off run 18, figures not written out; 99.3%, 98.1% in sign-off run 17 | impost_igr_signoff_18 (coverage), impost_igr_signoff_17 |
| top testbench | every run passes, 40 s in all | 12 of 12 (sign-off run 18's `bench` check, 25 of 25 items); its RTL simulation time was not written out; 22.3 s in sign-off run 17 | impost_igr_signoff_18 (bench), impost_igr_signoff_17 |
| line rate, 64-byte packets at 400G | 99.5% | 100% | sign-off bench, workload run |
| lanes 32 ns apart and 100 ppm off, every breakout mode, no block lost | every run passes | `skew_2x400` (ports 31.5, 30.9 ns apart), `skew_4x200` (31.5, 31.4, 21.3, 16.2 ns), `skew_8x100` (one lane a port, lanes offset by up to 31.5 ns): all pass, with lane clocks from -100 to +100 ppm; no block lost means every packet of the reference model arrives byte for byte and in order, no drop or cut is counted, and no lane error counter moves | sign-off bench of impost_igr_signoff_18 |
| core_clk flat insertion / skew | 600 / 100 ps | 542.7 / 84.5 ps (slow), 351.9 / 59.3 ps (fast) | project clock report, routing run 16, sign-off run 18's build |
| lane clocks flat insertion / skew | 350 / 80 ps | 201.0 to 201.2 / 5.9 ps (slow), 119.9 to 120.0 / 6.0 ps (fast) | project clock report, routing run 16, sign-off run 18's build |
| Gray buses, 88, both corners: delay / spread | 800 / 150 ps | 228.2 / 101.5 ps (slow), 114.1 / 49.7 ps (fast), all 88 met | project Gray-bus report, routing run 16, sign-off run 18's build |
| flat timing, functional, slow / fast | 0 ps | core_clk setup +12.4 ps (slow), hold +9.6 ps (fast); lane hold +14.2 ps (fast); every clock met | project flat timing, routing run 16, sign-off run 18's build |
| flat timing, shift mode, slow / fast | 0 ps | scan_clk hold +28.0 / +9.6 ps, setup met | project flat timing, routing run 16, sign-off run 18's build |
| shift-mode hold exceptions land on scan flops only | every pin | lane inputs: every endpoint a partition's scan flop; top crossings and configuration word: 2,361 of 2,361 pins | project checks, routing run 16, sign-off run 18's build |
| scan enable of every scan flop follows scan_en | every flop | pass at both levels | project check, routing run 16, sign-off run 18's build |
| SLVT share | 35% of cells | 17.5% top, 0.2% partition | project SLVT count, routing run 16, sign-off run 18's build |
| scan chains flushed, routed netlists, two seeds or more | every bit, every seed | 4 chains (partition), 40 chains (top), no wrong bit with seed 1 or 2 | project scan flush, routing run 16, sign-off run 18's build |
| four-state run after reset, two seeds or more | no unknown control output, every seed | none, both levels, seeds 1 and 2 | project four-state run, routing run 16, sign-off run 18's build |
| line rate at DESC_DEPTH = 2, every mode | 99.5%, no drop | 100% in every mode with 64-byte packets; no drop with 64- to 192-byte packets in 2x400G and 4x200G, `short_2x400` included, nor with 64 and 80 to 200 bytes in 2x400G (`mixed_2x400`, `spaced_2x400` and `doubt_2x400`, aligned and with lanes up to 30 ns apart and the far end 100 ppm fast) nor in the repeated runs of `quartet_2x400` (aligned, with that skew and with logical lanes 5.9, 13.5, 7.0 and 0 ns late), at depths 2, 4 and 8 | depth-2 test, routing run 16, sign-off run 18's build (RTL of 80437be) |
| latency, aligned lanes | 11 cycles | odd-size run: 11 from the row's last word, 13 from a word's own lane (278 of 9,583 words at 12 or 13); run of the aligned mixes (`line_rate_aligned`): 12 from the row's last word, 3 of 32,764 words, in rows held to keep a packet: **missed** (listed miss, see Open items), 13 from a word's own lane | latency test in the project's checks of routing run 16, sign-off run 18's build |
| M7 tracks kept free | one third | 33.4%, no top shape in a stripe | project floorplan check, routing run 16, sign-off run 18's build |
| top timing view against flat timing, every port, both corners | within a few ps (5 ps) | 0 of 86 port groups outside 5 ps, -1.8 to +2.0 ps (slow), -1.6 to +1.9 ps (fast), on routing run 13; not made again on routing runs 14 to 16 | hand-off run 8 on routing run 13 |
| CI | about 20 minutes | 34 min 59 s, PASS (fresh clone of db37c7d, empty home, beside sign-off run 18 at 10 threads): **missed**. The top's function run with mutants took 2,089 s and the depth-2 step 837 s, since `line_rate_all` and `skew_2x400` now play `quartet_2x400`; 25 min 18 s on 6125b42 | CI run of db37c7d |

## Open items

- The current build (routing run 16, RTL of 80437be) has no whole sign-off run. Sign-off run 18 was killed by the machine's memory limit about 80 minutes in, while CI's simulator builds ran beside it, after 19 checks had passed and `mutants` had reported open; `routing`, `lvs`, `clocks`, `sdc`, `constrained`, `exceptions`, `levels` and `goals` did not report, and the run wrote no record or report. In a later `--only` run of `routing`, `lvs`, `clocks`, `levels` and `goals`, `lvs` passed; the rest were still in the timing audits, which took over two hours in sign-off run 18, when the session ended. Its timing audits ran on to the end as orphans, and their results were not read. A whole run takes about three hours at 10 threads and needs the machine to itself or with one light job beside it.
- CI takes 34 min 59 s against about 20 minutes (CI run of db37c7d, beside sign-off run 18), up from 25 min 18 s, because `line_rate_all` (depth-2 step, 837 s) and the top's `skew_2x400` run (in the function run with mutants, 2,089 s) now play `quartet_2x400`.
- The outline is 690 x 232.47 um (160,404 um2, aspect 2.97) against the specification's goals of at most 140,000 um2 and 3.7 to 4.3. After the cut triage, outlines of about 4:1 were placed with the bank select split along the SRAM row and the counter chain: within both goals the band is at most about 48 um (54 um without an output band), and its worst cut still needed 96% to 97% of its tracks, with global route spilling into the strip under the partitions; 750 x 202.5 um (aspect 3.70, 151,875 um2) placed with its band at 87% of its tracks but did not converge in detailed routing in two runs (runs impost_igr_outline_1 to 6). The demand at the cut, 2,800 to 3,200 wires, is set by each half's 512-bit words (four realigned words, four bank write words and the read chain) and the lane buses. Both goals stand as pending rows.
- The datapath band's worst cut is 75.2% of its tracks at placement against about 70% (routing run 16, 4,015 wires at x = 188.35 um), 78.8% in routing run 15, 75.5% in routing run 14 (4,031 wires at x = 535.85 um) and 75.8% in routing run 13 (4,047 wires at x = 144.85 um). It was 74.0% in sign-off run 14's build (3,950 wires at x = 201.35 um), where the cut triage's recipe counted the writer's words into the banks (681 wires), the reorder's words into the descramblers and decoders (654) and the decoders' blocks into tracking and realign (584), and 70.4% in routing runs 10 to 12, before the mends of the function. The triage was not run on routing runs 13 to 16. It is a pending row of the floorplan check. The router finished with no violation.
- Hold takes 6,766 buffers in routing run 16 (3,973 at the tree step, 2,703 at global route, 90 in the ECO step), against 9,334 in routing run 14, where global route's repair found 2,451 endpoints under its margin; neither count was traced, and the router finished with no violation. The project's flat timing reads the fast hold at +9.6 ps in routing run 16, and sign-off run 18's `slack` check passed without writing its figures out. Earlier: 9,334 buffers in routing run 14, with sign-off run 17 and flat timing at +9.3 ps. Earlier: 4,878 buffers in routing run 13 (6,833 in sign-off run 14's build, 4,104 in routing run 12), and sign-off and the project's flat timing both read the fast hold at +9.6 ps. The router's hold repair had padded endpoints that already met the margin (5,706 of global route's 6,381 buffers in routing run 10); it now mends only checks under the margin (runs impost_igr_hold_4 and impost_igr_route_11). Sign-off read the fast hold 5.3 ps below the project's flat timing in routing run 11 (+4.9 against +10.2 ps). The cause was the parasitics: the layout tool's extraction gave lighter clock nets and heavier data wires than OpenROAD's, which is the extraction in sign-off's run folder, and flat timing on OpenROAD's extraction of the same layout read +4.9 ps too (extraction record 1). The ECO step and the final SPEF now use OpenROAD's extraction, and routing run 12 reads +9.3 ps flat, where sign-off run 13 reads +9.3 ps as well, at a memory input of `u_land0`. In routing run 12 the worst hold fell from +10.1 to +0.1 ps between global route and the routed extraction, before the ECO step's repair. Hold report 5 traced that to global route's estimate, which prices the 3,461 nets of the clock networks 26% over the extraction in both resistance and capacitance, because its wires are longer and lie lower (40% of the clock wire on M2 and M3 against 24% routed), and prices the memory write-data nets of `u_land1` heavier too. Those memory inputs sat at 12 to 16 ps at global route, above its 10 ps repair margin, and came out at 0.1 to 6 ps. The same clock estimate grows the skew at the checks near the margin by 8.7 ps from the placement estimate to global route (15 ps was read in routing run 10). No change of the flow was tried for it. Hold report 5 was not made again on a later build. The partition's ECO step, parasitics and views still use the layout tool's extraction (its sign-off hold is +13.2 ps in igr_lane_signoff_21).
- The top's release run was made on the tag v1.1 (routing run 11, sign-off run 12) and failed on the open outline goals alone, as the release bars fail any open item. No release run was made on a later build.
- Six of the top's 30 drawn mutants survive in sign-off run 18, two more than the bars allow, so `mutants` is a pending row. The draw follows the RTL's text, so each mend changes it. New in this draw is a constant of unit 3's places in `back_write` (`rtl/igr_track.sv:423`), which sign-off run 17 proved equivalent at its earlier line and run 18 did not; it is equivalent by argument, since unit 3 runs only in 8x100G, where a unit holds at most one unread entry and no packet goes on trial, so no mark is made and a third written place meets no entry. `pick_ahead[p] == 0` stuck at 0 in `pick_keep` of unit 0 in half 0 (`rtl/igr_track.sv:295`) is equivalent by argument: a place with nothing ahead always meets `pick_fits`, which compares `pick_ahead` with `room_for`, so the term adds nothing. Two stand from sign-off run 13: a constant of unit 2's FIFO places in half 1 (`rtl/igr_land.sv:79`), which `formal/unit_depth/run.sh` proves equivalent (proved again on the RTL of 80437be, in 3,644 s; it runs the tracking unit and the realigner from reset with blocks 2 and 3 invalid, as the decoder gives them in 8x100G, and takes the mode as fixed; the specification's bound of 6 waiting blocks in that mode is loose); and the quiet time of a partition's configuration sender (`u_lane1.u_cfg_send.quiet`), which guards against a word that changes while the receiver samples it, which a zero-delay simulation does not show. Two came with the earlier mends, and both are equivalent by argument: `port_locked[1]` inverted in half 0's deskew (`rtl/igr_deskew.sv:163`), since unit 1 is a port only in 8x100G, where its single lane's marker completes the search in the cycle after it is taken, so the unmatched-marker term that it gates never rises; and the first stage of the core side's lane-reset synchronizer in `u_lane1`'s elastic buffer stuck at 1 (`rtl/igr_reset_sync.sv:12`), which releases that side one edge early, after which it still waits for its copy of the write pointer to read zero. Sign-off's own proof left all of these undecided. The control draw catches 17 of 20, as in sign-off run 17. Bit 3 of a partition sender's quiet count increment inverted (`rtl/igr_cfg_send.sv:48`) survives and is equivalent, since the count then steps 0, 9, 2, 11, 4, 13, 6, 15, 8 and reaches 8, where the quiet time ends, after eight steps as before. `near` inverted in the admission of unit 3 in half 0 (`rtl/igr_track.sv:327`) survives and is equivalent by argument: it changes the admission only when `fits` is 0, and unit 3 runs only in 8x100G, where a row of two blocks that starts a packet has at most one word ahead and the backlog never exceeds two words, so `fits` is always 1. The third is `!keeps` stuck at 1 in `defer` of unit 1 in half 1 (`rtl/igr_track.sv:317`), equivalent by the same argument, since unit 1 runs only in 8x100G, where `fits` is always 1, so no packet goes on trial and `trial`, which `defer` needs, stays low. The partition's draw catches 29 of 30 (igr_lane_signoff_21).
- The case `close_4x200` (in `model_errors`) was written for a mutant of an earlier draw, at a marker spacing below the minimum. It depends on a lag window one core cycle wide, which a change of partition or crossing latency can move, and the mends changed both the partition and the deskew. The case still passes, and whether it still meets its window was not checked. Lane 0 of half 0 never leads in it. The design finding behind it, that an `AM_SPACING` below the specification's minimum is accepted and a port can then align one marker interval off with no fault (see the specification, Deskew), was not checked again on the mended deskew.
- The latency bound is missed by a cycle where the tracking unit holds a row to keep a packet, with aligned lanes too. In the latency test's run of the aligned mixes (`line_rate_aligned`), 3 of 32,764 words take 12 cycles from their row's last word, each in a row held in `quartet_2x400` (project checks of sign-off run 18's build). There five rows in a run finish eight words after an idle cycle of the realigner, which takes four of them in those cycles, one more than the three that may wait, so no admission can keep both every packet and every word within 11 cycles; the design keeps the packet (see the specification, Top datapath). The run fails and is a listed miss. Counted from a word's last block on its own lane, no word takes over 13 cycles, which the test holds; 278 of 9,583 words of the odd-size run take 12 or 13, and these counts were not traced.
- The top's timing view reads `scan_out` setup at the fast corner up to 1.9 ps looser than flat timing, on the unsafe side, from the partitions' boundary (hand-off run 8; 3.9 ps in hand-off run 7). The arcs of `scan_clk` come from a session with the test pins free and are not compared, and the typical views are not compared.
- The top's testbench has 12 runs, the most that sign-off accepts, so a further test must join an existing run or case.
- CI holds the top to its floorplan targets on its flow's settings and on its placed design, where the outline and the datapath band's cut stand as pending rows. The layers of the signal wiring and any signal wire in the reserved M7 stripes are checked only by `make signoff` on the routed top, because the placed design has no signal wiring.
- `tests/track_equiv/run.sh` and `tests/rtl_equiv/run.sh` compare units with an earlier commit's copy (the tracking unit's drop output, a count of the row's drops since b0cd209, is left out of the comparison), so they need the repository's history and are not in CI.
- The tracking unit's trial admission, doubt and held row are covered by simulation alone: the realigner's wait, mark and FIFO room assertions, and the unit's work bound, doubt and hold assertions, in every bench run, the depth-2 cases and the latency test; the sign-off bench's `skew_2x400` run holds 15 rows (counted by a diagnostic print in a copy of the RTL of da9ada3, whose hold equals that of 80437be in function; not counted on 80437be). `tests/track_equiv/run.sh` switches them off (`PROVISIONAL` = 0), and no proof covers them. Of the assertions added with the hold, `a_veto_not_held`, `a_held_copies`, `a_held_gains` and `a_held_kept` were each seen to fail on a copy of the RTL with a fault put in for it (the mark taken without the hold, the data copy never set, a hold with nothing waiting, a hold of a 65- to 79-byte packet in doubt with the mark left to match). `a_veto_unread` and `a_doubt_backlog` were not seen to fail: the fault tried for the first, a mark a cycle late, tripped `a_veto_not_held` first. The two doubt assertions of the earlier mend (`a_doubt_three`, `a_doubt_holds`) were not seen to fail either. The realigner's assertion holds the block that completes a word to two cycles in the FIFO, the bound that the latency needs, and the other blocks to three.
- A packet of a line-rate size can still be dropped in two places, neither seen in any case: where a second row would need holding in a run of rows that pass through the copy behind a held row, before the next row gap, and where a packet starts when the backlog allows not even a trial. Packets of 65 to 79 and 129 bytes that end in doubt are now dropped where the doubt kept them before; the specification lets them run below line rate, and dropping them keeps the latency of the words behind them.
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
