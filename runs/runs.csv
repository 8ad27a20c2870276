run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_state
igr_lane_place_1,igr_lane,3_place,0.0549,0.0,-0.0077,not_routed,not_routed,1598.1,8843,working tree before c8c6177
igr_lane_place_2,igr_lane,3_place,0.0963,0.0,0.0167,not_routed,not_routed,1598.6,8854,working tree before c8c6177 with synthesis derate 1.10
igr_lane_place_3,igr_lane,3_place,0.0393,0.0,0.0176,not_routed,not_routed,1604.8,8894,c8c6177
igr_lane_place_4,igr_lane,3_place,0.0340,0.0,0.0167,not_routed,not_routed,1604.8,8894,c8c6177 with chains in columns
impost_igr_place_1,impost_igr,3_place,-0.020,-0.020,not_read,0,not_routed,23938.4,166131,working tree before 11fe2d1 with stand-in clock constraints and a 60 um band
impost_igr_place_2,impost_igr,3_place,-0.149,-1.354,0.006,0,not_routed,24058.7,173489,working tree after 11fe2d1 with a 76 um band
igr_lane_cts_1,igr_lane,4_cts,0.0896,0.0,0.0121,not_routed,not_routed,1658.6,9357,9883129 with the working-tree layout flow
igr_lane_route_1,igr_lane,6_final,0.0670,0.0,-0.0944,0,0,1673.5,9417,11fe2d1 with the working-tree layout flow
igr_lane_route_2,igr_lane,6_final,0.0000,0.0,0.0110,0,0,1719.9,10077,11fe2d1 with the working-tree layout flow
igr_lane_route_3,igr_lane,6_final,0.0904,0.0,0.0122,0,0,1681.7,9609,11fe2d1 with the working-tree layout flow
igr_lane_signoff_1,igr_lane,signoff,0.0964,0.0,0.0124,0,0,1682.0,9616,11fe2d1 with the working-tree layout flow and testbench
igr_lane_signoff_2,igr_lane,signoff,0.0964,0.0,0.0124,0,0,1682.0,9616,11fe2d1 with the working-tree layout flow and testbench
igr_lane_signoff_3,igr_lane,signoff,0.0964,0.0,0.0124,0,0,1682.0,9616,11fe2d1 with the working-tree layout flow and testbench
impost_igr_place_3,impost_igr,3_place,-0.519,-4.341,-1.849,0,not_routed,24134.3,167896,90b888b with the working-tree top flow
igr_lane_signoff_7,igr_lane,signoff,0.0563,0.0,0.0070,0,0,1770.4,10592,552665a
impost_igr_place_4,impost_igr,3_place,0.023,0.0,0.028,not_routed,not_routed,27256.3,173496,317d64c with the working-tree top flow and the partition views of 07:37
impost_igr_cts_1,impost_igr,4_cts,0.0205,0.0,0.0118,not_routed,not_routed,28726.9,187759,317d64c with the working-tree top flow (tree 3)
impost_igr_grt_1,impost_igr,5_1_grt,0.0198,0.0,0.0100,0,not_routed,29496.3,197449,317d64c with the working-tree top flow (second route)
igr_lane_signoff_8,igr_lane,signoff,0.0452,0.0,0.0109,0,0,1775.9,7883,cfa78db
impost_igr_route_1,impost_igr,6_final,0.0426,0.0,0.0093,0,0,30337.2,207830,317d64c with the working-tree top flow and the partition views of 07:37
impost_igr_signoff_1,impost_igr,signoff,0.0596,0.0,-1.5332,0,not_finished,30337.2,207830,317d64c layout judged against the RTL of 52f5ccf; run stopped before its verdict
igr_lane_signoff_9,igr_lane,signoff,0.0946,0.0,0.0128,0,0,1700.4,9700,working tree after f1b9e64 with the idle test clocks
igr_lane_signoff_10,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,working tree after df70995 with lane input hold from the ideal edge
impost_igr_route_2,impost_igr,6_final,0.0237,0.0,0.0081,0,0,22907.5,152912,df70995 with the working-tree top flow (band 76 um)
impost_igr_route_3,impost_igr,6_final,0.0245,0.0,0.0075,0,0,22969.4,153997,df70995 with the working-tree top flow (band 90 um)
impost_igr_route_4,impost_igr,6_final,-0.0564,not_read,0.0033,0,0,23627.4,162969,df70995 with the working-tree top flow (band 94 um)
impost_igr_signoff_2,impost_igr,signoff,not_read,not_read,not_read,0,not_run,22907.5,152912,layout of routing run 2 (df70995); stopped in the timing audit
impost_igr_route_5,impost_igr,6_final,0.0243,0.0,0.0013,0,0,22998.2,153929,69731ac RTL with the flow of 9f6383c (band 90 um)
impost_igr_route_6,impost_igr,6_final,-0.0814,-0.2861,0.0136,0,0,22834.4,152367,69731ac RTL with output port buffers restored at the tree step (not kept)
impost_igr_signoff_3,impost_igr,signoff,0.0379,0.0,0.0056,0,not_run,22998.2,153929,layout of routing run 5 (69731ac) read at a009a8c; DRC deck left out
impost_igr_signoff_4,impost_igr,signoff,not_read,not_read,not_read,not_read,not_run,not_read,not_read,function checks of 1b797f6
igr_lane_signoff_11,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,9f6383c (layout of run 10)
impost_igr_signoff_5,impost_igr,signoff,not_read,not_read,not_read,not_read,10125,not_read,not_read,layout of routing run 5 (69731ac) at fb42257; DRC deck alone
impost_igr_route_7,impost_igr,6_final,0.0088,0.0,0.0063,0,0,23004.0,155562,69731ac RTL with the flow and constraints of 9d04cad (band 90 um)
igr_lane_signoff_12,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,make signoff in a clean clone of ef93754 (layout rebuilt there)
impost_igr_signoff_6,impost_igr,signoff,not_read,not_read,not_read,0,not_read,not_read,not_read,make signoff in a clean clone of ef93754 on routing run 7; stopped after 76 minutes
igr_lane_signoff_13,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,make signoff in the same clone at e3186cf (nothing rebuilt)
impost_igr_signoff_7,impost_igr,signoff,0.0265,0.0,0.0047,0,0,23004.5,155514,make signoff in the same clone at e3186cf on routing run 7 (nothing rebuilt); constrained failed
impost_igr_place_5,impost_igr,3_place,-0.033,-0.059,0.032,not_routed,not_routed,not_read,not_read,placement of routing run 8 (RTL c914878; ideal clocks before the tree)
impost_igr_route_8,impost_igr,6_final,0.0162,0.0,0.0112,0,0,23702.8,160493,c914878 RTL with the flow of f4715fc and the shift constraints of a196298 (band 90 um)
igr_lane_signoff_14,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,make signoff in the clean clone at 3bec7cf (the call was stopped during the top's build)
igr_lane_signoff_15,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,make signoff in the clean clone at d6985ff
impost_igr_signoff_8,impost_igr,signoff,not_read,not_read,not_read,0,not_read,not_read,not_read,make signoff at d6985ff on routing run 8; stopped after about 6 minutes for the clock skew fix
igr_lane_signoff_16,igr_lane,signoff,0.0963,0.0,0.0105,0,0,1790.8,10606,make signoff in the clean clone at f4715fc
impost_igr_signoff_9,impost_igr,signoff,0.0271,0.0,0.0083,0,0,23751.3,161602,make signoff at f4715fc on routing run 8 with the memory clock ECO; mutants failed (25 of 30)
impost_igr_cut_triage_1,impost_igr,cut_triage,not_read,not_read,not_read,not_read,not_read,not_read,not_read,band cut of routing run 8 (placement guides written again from its 3_place.odb) by cut_triage.py in the working tree of a304373
igr_lane_signoff_17,igr_lane,signoff,0.1072,0.0,0.0113,0,0,1786.5,10643,working tree of a304373 with the partition sized for 58% placed utilization
impost_igr_handoff_1,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hand-off views of routing run 8 and igr_lane_signoff_16 at a304373 (working tree)
impost_igr_outline_1a,impost_igr,3_place,-0.060,-0.335,0.030,cut 112.4%,not_routed,not_read,168678,4:1 outline (721.98 x 192.51) at 85a7810 working tree (die 138 990 um2)
impost_igr_outline_1b,impost_igr,3_place,-0.060,-0.424,0.032,cut 81.5%,not_routed,not_read,167126,frozen outline (690 x 232.47) on the 58% partition at 85a7810 working tree (die 160 404 um2)
impost_igr_outline_2,impost_igr,3_place,-0.224,-18.548,not_read,cut 120.4%,not_routed,not_read,not_read,4:1 with write and stream registers held in channels and output band (die 138 990 um2)
impost_igr_outline_3a,impost_igr,3_place,-0.054,-0.319,0.027,cut 108.0%,not_routed,not_read,170278,4:1 with the bank read select split along the SRAM row (die 138 990 um2)
impost_igr_outline_3b,impost_igr,3_place,-0.029,-0.090,0.028,cut 77.1%,not_routed,not_read,167024,frozen outline with the bank read select split (die 160 404 um2)
impost_igr_outline_4a,impost_igr,3_place,-0.041,-0.506,0.030,cut 97.4%,not_routed,not_read,170809,4:1 with the read select split and the counter chain (die 138 990 um2)
impost_igr_outline_4b,impost_igr,3_place,-0.023,-0.052,0.034,cut 69.4%,not_routed,not_read,167833,frozen outline with the read select split and the counter chain (die 160 404 um2)
impost_igr_outline_5a,impost_igr,3_place,-0.037,-0.291,0.032,cut 87.9%,not_routed,not_read,169608,750 x 202.68 with both changes (die 152 010 um2)
impost_igr_outline_5b,impost_igr,3_place,-0.329,-5.966,0.033,cut 95.7%,not_routed,not_read,170072,720 x 194.4 without an output band with both changes (die 139 968 um2)
impost_igr_hold_3,impost_igr,4_cts,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hold report of routing run 10 (tree step 4,691 hold buffers; global route 6,381)
impost_igr_outline_6a,impost_igr,5_2_route,-0.1049,not_read,not_read,16% over at global route,18626 after 5 passes (stopped),not_read,not_read,routing run 9: 750 x 202.5 with the flow of 7d6178e's working tree
impost_igr_outline_6b,impost_igr,5_2_route,-0.1083,-6.079,not_read,15% over at global route,14548 in the 4th pass (stopped),not_read,not_read,routing run 9b: 750 x 202.5 with the hold repairs at their cause
impost_igr_route_10,impost_igr,6_final,0.0357,0.0,0.0078,0,0,not_read,not_read,flow of 9a70876 in its own build (frozen outline); final DEF netlist and SPEF equal the clean clone's
impost_igr_handoff_2,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hand-off views of routing run 10 in the clean clone at 9a70876; view against flat 49 of 86 rows outside 5 ps
igr_lane_signoff_18,igr_lane,signoff,0.1072,0.0,0.0113,0,0,1786.5,10643,make signoff in a clean clone at 9a70876; SIGNOFF PASS (and the release run PASS)
impost_igr_signoff_10,impost_igr,signoff,0.0494,0.0,0.0114,0,0,21478.9,135077,make signoff in a clean clone at 9a70876 on routing run 10; SIGNOFF FAIL on goals only (outline area and aspect; the aspect's pending row was keyed without its item)
impost_igr_signoff_10b,impost_igr,signoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,--only bench placement goals levels on the same build with the corrected pending row; PARTIAL with both outline goals open
impost_igr_hold_4,impost_igr,5_1_grt,0.0206,0.0,0.0101,5915 tracks after repair,not_routed,20831.5,126199,hold report of routing run 10 (global route's 6381 hold buffers traced) and the repair without padding from routing run 10's placement (2225 + 1722 hold buffers)
impost_igr_route_11,impost_igr,6_final,0.0356,0.0,0.0102,0,0,20859.5,126487,flow of f9d7ac3 from routing run 10's placement; 3997 hold buffers; final DEF netlist and SPEF equal the clean clone's at b8d9199
impost_igr_handoff_3,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hand-off views traced by level on routing runs 10 and 11; clock muxes held and each gate input alone; view against flat 49 -> 0 of 86 rows outside 5 ps
igr_lane_signoff_19,igr_lane,signoff,0.1072,0.0,0.0113,0,0,1786.5,10643,make signoff in a clean clone at b8d9199; SIGNOFF PASS (release run at 50dbfb6 PASS)
impost_igr_signoff_11,impost_igr,signoff,0.0478,0.0,0.0049,0,0,20908.0,127596,make signoff in a clean clone at b8d9199 on routing run 11; SIGNOFF OPEN (goals: outline area and aspect pending)
impost_igr_handoff_4,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hand-off views of routing run 11 in a clean clone at 50dbfb6; views and manifest PASS; view against flat 0 of 86 rows outside 5 ps
impost_igr_extraction_1,impost_igr,6_final,not_read,not_read,0.0049,not_read,not_read,not_read,not_read,routing run 11 timed flat on OpenROAD's extraction of its final DEF: core_clk hold +4.9 ps (fast) against +10.2 ps on the layout tool's; setup +47.2 against +50.2 ps (slow)
impost_igr_route_12,impost_igr,6_final,0.0318,0.0,0.0093,0,0,20867.5,126594,flow of b1ae8b7 on routing run 11's route; ECO step on OpenROAD's extraction with 157 hold buffers; flat timing on OpenROAD's final SPEF; final DEF and netlist equal the clone's at ac74f0e
impost_igr_signoff_12,impost_igr,signoff,0.0478,0.0,0.0049,0,0,20908.0,127596,release run (signoff run --release) at v1.1 (7fbe963) on routing run 11; SIGNOFF FAIL on the two outline goals alone (open items fail under the release bars)
impost_igr_handoff_5,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,hand-off views of routing run 12 in the clean clone at ac74f0e; views and manifest PASS; view against flat 0 of 86 rows outside 5 ps (-2.5 to +3.6)
impost_igr_hold_5,impost_igr,5_route,not_read,not_read,0.0001,not_read,not_read,not_read,127356,hold of the clean clone of c4ad018 traced from placement and global route estimates to the routed extraction; global-route estimate of clock nets 26% over the extraction in R and C
igr_lane_signoff_20,igr_lane,signoff,0.1072,0.0,0.0113,0,0,1786.5,10643,make -j2 signoff in a clean clone of c4ad018 with an empty build folder; SIGNOFF PASS
impost_igr_handoff_6,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,make handoff handoff-compare in the clean clone of c4ad018 on sign-off run 13 build; views and manifest PASS; view against flat 0 of 86 rows outside 5 ps (-2.5 to +3.6)
impost_igr_signoff_13,impost_igr,signoff,0.0478,0.0,0.0093,0,0,20916.0,127703,make -j2 signoff in a clean clone of c4ad018 with an empty build folder on routing run 12 rebuilt; SIGNOFF OPEN (goals: outline area and aspect pending)
igr_lane_signoff_21,igr_lane,signoff,0.0564,0.0,0.0132,0,0,1798.1,10701,make -j2 signoff in a clean clone of 0bddb75 with an empty build folder (RTL with the six mends); SIGNOFF PASS
impost_igr_handoff_7,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,make handoff handoff-compare in the clean clone on sign-off run 14 build; views and manifest PASS; view against flat 0 of 86 rows outside 5 ps (-2.3 to +3.9)
impost_igr_signoff_14,impost_igr,signoff,0.0277,0.0,0.0094,0,0,21706.9,135038,make -j2 signoff in a clean clone of 0bddb75 (top's run at a1396d0) with an empty build folder; SIGNOFF FAIL (mutants 25 of 30; goals open)
impost_igr_route_13,impost_igr,6_final,0.0127,0.0,0.0101,0,0,22012.6,136397,netlist of 2c303f8 with the flow of 4e8991d in the clean clone of sign-off run 14; -14.0 ps after routing until the ECO step copied one clock gate's enable logic; 4878 hold buffers
impost_igr_handoff_8,impost_igr,handoff,not_read,not_read,not_read,not_read,not_read,not_read,not_read,make handoff handoff-compare in the clean clone on routing run 13; views and manifest PASS; view against flat 0 of 86 rows outside 5 ps (-1.8 to +2.0)
impost_igr_signoff_16,impost_igr,signoff,0.0282,0.0,0.0096,0,0,22012.6,136397,signoff run -j 10 --record in the clean clone at ee51e3b on routing run 13; SIGNOFF OPEN (mutants 24 of 30 and goals pending)
impost_igr_route_14,impost_igr,6_final,0.0224,0.0,0.0102,0,0,22848.6,149168,netlist of 8241d5f with the flow of 4e8991d in the clean clone of sign-off run 16; met setup after routing (+22.1 ps) with no enable copied; 9334 hold buffers
impost_igr_signoff_17,impost_igr,signoff,0.0225,0.0,0.0093,0,0,22848.6,149168,signoff run -j 10 --record in the clean clone at 8241d5f on routing run 14; SIGNOFF OPEN (mutants 24 of 30 and goals pending)
impost_igr_route_15,impost_igr,6_final,-0.0771,-1.1744,0.0101,0,0,not_read,not_read,netlist of da9ada3 with the flow of 4e8991d in a clean clone on a new machine; setup -12.8 ps after routing and -77.1 ps after the ECO step's enable copies; not taken further
impost_igr_route_16,impost_igr,6_final,0.0122,0.0,0.0101,0,0,not_read,not_read,netlist of 80437be with the flow of 4e8991d in the same clone; -17.7 ps after routing on one endpoint (out0_ready) closed by the ECO step; 6766 hold buffers
impost_igr_signoff_18,impost_igr,signoff,not_written,not_written,not_written,0,0,not_written,not_written,signoff run -j 10 --record in the clean clone at 80437be on routing run 16; killed by the memory limit after 19 checks passed and mutants (24 of 30) reported open; no verdict
