run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,note
lane_first_placement,prstx_lane,detail,-166.4,-1163.1,not run,not run,not run,3135,20023,HB1 at 23 taps; every functional clock meets (worst +57.9 ps on clk_core_gated); the negative slack is the eight lockup-to-scan_out paths
lane_hb1_31,prstx_lane,detail,-167.3,not kept,not run,not run,not run,not kept,20605,HB1 at 31 taps; worst functional slack +43.1 ps on clk_core_gated
lane_equivalence,prstx_lane,stitch,,,,,,,,equivalence check of the stitched and of the synthesized netlist: no verdict within 300 to 1800 s
top_first_placement,prstx,detail,-393.6,-2985.6,not run,not run,not run,34763,41525,functional clocks meet (worst +65.9 ps on clk_div4_loop); negative slack from u_lane3/scan_out to the scan_out pins
top_plain_placement,prstx,detail,-387.7,not kept,not run,not run,not run,34553,39252,global placement without timing drive; clk_div4_loop -214.9 ps; rejected
top_chain_bands,prstx,detail,-391.1,-3434.2,not run,not run,not run,34749,41195,chains banded across the south edge; clk_div4_loop -81.2 ps after an RTL update (loop filter)
lane_snapshot,prstx_lane,detail,-165.2,-1152.5,not run,not run,not run,3150,20218,RTL of the clock unit updated; worst functional slack +62.9 ps on clk_core_gated
top_snapshot,prstx,detail,-392.8,-2958.8,not run,not run,not run,34750,41212,every functional clock meets; clk_div4_loop +34.1 ps (loop filter); negative slack only on the scan outputs
lane_equivalence_units,prstx_lane,detail,53.1,not kept,not run,not run,not run,3313,22785,HB1 at 31 taps; modules kept with their ports and HB sums kept whole; the equivalence check passes unit by unit (11 jobs) and make ci-flow takes 105 s from a clean build; commit 764a3e9
top_units_kept,prstx,detail,109.5,0,not run,not run,not run,35853,39254,"modules kept with their ports, loop gain taken on the loop clock, scan_out cut in func mode: every clock meets at placement (worst +109.5 ps, clk_core and clk_div4_loop); 5,162 taps besides"
lane_first_route,prstx_lane,final,47.2,0,7.2,0,not run,3347,22631,"clock tree, global and detailed route, fill, GDS; sign-off placement, routing, slack and clocks pass; electrical fails on 146 ports without a buffer"
lane_port_buffers,prstx_lane,final,42.4,0,9.5,0,not run,3351,22707,"a buffer on every switching port; electrical still fails on clk_core alone; the clocks check of this run was not completed"
lane_clock_port_buffer,prstx_lane,final,36.6,0,11.7,0,0,3349,22686,"a clock buffer between the clk_core pin and the four root gates; full sign-off passes 25 checks, IR drop 0.26%, DRC clean; structure fails on the eight lockup latches and record has no row yet"
top_channel_rows,prstx,detail,149.0,0,not run,not run,not run,35216,32530,"rows cut out of the three lane channels, where taps had been removed: the early tap check passes on the legal placement, and placement no longer puts buffers in the channels (6,724 fewer cells); worst +149.0 ps on clk_div4_loop; 5,306 taps besides; commit 6446264"
lane_signoff,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"whole sign-off run: SIGNOFF PASS; skew 9.5 ps, insertion 184 ps in the lane, IR drop 0.26%; commit dc23b87"
top_first_route,prstx,final,70.9,0,0.7,0,0,not kept,not kept,"clock tree, global and detailed route, fill and GDS of the top on views of the routed lane, after three fixes (channel-mouth overflow, SRAM pins off track, stacked M6-M7 vias); flow figures, func only; commit bb1f782"
top_signoff_first,prstx,final,82.7,not kept,-53.1,0,0,5177.4,not kept,"first whole sign-off run of the top: SIGNOFF FAIL on nine checks (lane not drawn in the GDS, scan inputs of the lanes in equivalence, scan_shift hold, a blanket exception, crossing names, a bench alignment check, VSS drop 8.57%); commit bb1f782"
top_signoff_second,prstx,final,not kept,0,met,0,0,not kept,not kept,"second run after the fixes: 25 checks pass; crossings fail on an entry that binds nothing, VSS drop 2.61% against 2.5%, no record row; files of commit 1164e88, run before they were committed"
top_signoff,prstx,final,42.2,0,11.4,0,0,5271.6,40302,"branches balanced to one insertion (31 buffers), bump rails alternating by row: SIGNOFF OPEN, 28 checks pass, open only the specification's clk_div2* entry that binds no clock; IR drop 2.40%, skew 24.4 ps, power 57.4 mW; commit 8ec42ef"
top_signoff_gated,prstx,final,42.2,0,5.2,0,0,not kept,not kept,"top with clock gates from synthesis and the loop branch no longer opened by feedback alone: SIGNOFF FAIL on levels (the lane's run predates the top RTL change) and mutants (25 of 30, one equivalence proof undecided under load); clock figures then failed flat skew on clk_core (137.8 ps, trees behind the gates unbalanced); commit 31351f3"
lane_signoff_repeat,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"whole sign-off run again on the same lane GDS after the top's RTL change: SIGNOFF PASS; commit b653453"
top_signoff_final,prstx,final,62.4,0,4.3,0,0,5383.6,41193,"trees behind the 48 synthesis clock gates built first: SIGNOFF FAIL on mutants alone (25 of 30, now in signoff/pending), sdc open; IR drop 2.27%, skew 27.5 ps, power 56.3 mW, die 191.808 x 246.240 um; flat skew 31.6 ps within the top and 49.8 ps across the hierarchy; commit 6dabaaa"
make_signoff_clean,both,final,62.4,0,4.3,0,0,5383.6,41193,"make signoff from a clean clone of commit bebbec4 in 55 minutes: lane SIGNOFF PASS, top SIGNOFF OPEN (mutants and the clk_div2* entry, both pending), every own check and its bad inputs pass; both GDS equal the working build's byte for byte"
top_mutants_alone,prstx,rtl,,,,,,,,"mutant check alone on 8 cores: 25 of 30, 7 min 4 s; survivor 16 undecided at the proof limits of 20 s and 26 s of CPU, which patience = 30 does not raise (mutants_patience30); commit 676bc03"
top_sync_presignoff,prstx,final,69.4,0,6.8,1,0,5270.1,39891,"sync and alignment change (K1, K2): whole sign-off run on the new top layout, 25 checks pass; mutants 25 of 30 (new survivor 12), levels and record fail on the lane GDS renamed and the moved figures; die 190.944 x 246.240 um; commit a7ce4a0"
top_mutants_head,prstx,rtl,,,,,,,,"mutant check alone on 8 cores after the run-end syncs: 26 of 30 all, 17 of 20 control, 6 min 44 s; commit a12c6ad"
make_signoff_stopped,both,final,,,,,,,,"make signoff from a clean clone of commit dcae2a1: lane SIGNOFF PASS on its GDS with via cells under its name; stopped during the top run once the bench change made it stale"
make_signoff_final,both,final,69.4,0,6.8,1,0,5270.1,39891,"make signoff from a clean clone of commit eda181e in 66 minutes: lane SIGNOFF PASS, top SIGNOFF PASS, every own check PASS, but check-timing-fail ran no bad input (duplicate make macro), fixed in 63885b7 and its bad inputs run again on these layouts; lane release run SIGNOFF PASS (release_1_0_lane_first)"
make_signoff_rerun,both,final,69.4,0,6.8,1,0,5270.1,39891,"make signoff from a clean clone of commit 35fc63b in 75 minutes on the fixed make files: lane SIGNOFF PASS, top SIGNOFF PASS, every own check and every bad input PASS; both GDS equal to make_signoff_final byte for byte"
release_1_0_lane,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"signoff --release on the layout of make_signoff_rerun: SIGNOFF PASS, 28 passed; commit 35fc63b"
release_1_0_top,prstx,final,69.4,0,6.8,1,0,5270.1,39891,"signoff --release on the layout of make_signoff_rerun: SIGNOFF PASS, 30 passed, record within 2%; commit 35fc63b"
clock_tree_tt,both,final,,,,,,,,"check-clock-tree at TT in func and scan_shift on the final layouts of make_signoff_rerun (commit 35fc63b) with the change of 87408c3: insertion at lane flops 300.9 ps clk_core and 311.9 ps divided, skew 19.3 ps within the top (func), 30.1 ps across the hierarchy (scan_shift), divider sets 5.9 ps apart; every limit met"
mutants_lane,prstx_lane,rtl,,,,,,,,"mutant check alone on 4 cores: 27 of 30 all, 18 of 20 control, 3 min 39 s; survivors 8, 9, 21, 98 and 105 as in make_signoff_rerun; commit 38189f9"
mutants_top,prstx,rtl,,,,,,,,"mutant check alone on 4 cores: 26 of 30 all, 17 of 20 control, 11 min; survivors 0, 16, 17, 23, 95, 99 and 111 as in make_signoff_rerun; commit 38189f9"
make_signoff_1_1,both,final,69.4,0,6.8,1,0,5270.1,39891,"make signoff from a clean clone of commit 2156b4d in 80 minutes: lane SIGNOFF PASS, top SIGNOFF PASS (lock not applicable, no locked limits beside the clone), every own check and bad input PASS with make bench, bench-fail and the hand-off checks of release 1.1; both GDS equal to release 1.0 byte for byte"
release_1_1_lane,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"signoff --release on the layout of make_signoff_1_1: SIGNOFF PASS, 28 passed, lock and record passed; commit 2156b4d"
release_1_1_top,prstx,final,69.4,0,6.8,1,0,5270.1,39891,"signoff --release on the layout of make_signoff_1_1: SIGNOFF PASS, 30 passed, lock and record passed; commit 2156b4d"
top_trial_a_1_2,prstx,final,44.2,0,9.9,0,not run,4706.8,32940,"repair without the router's cures against neighbours, chains by clock branch, ECO hold target 7 ps (one delay buffer); signoff --only slack,electrical,clocks,power,ir,placement PASS; idle ratio 14.27%; record top_area_power_1_2"
top_trial_b_1_2,prstx,final,67.3,0,9.4,0,not run,4762.8,33451,"trial A with the update fields gated in the RTL, density 0.60, outline one step narrower (190.512 um); at 0.62 global route overflowed 2 gcell edges; signoff --only PASS; idle ratio 11.80%; record top_area_power_1_2"
top_trial_c_1_2,prstx,route,61.2,0,3.5,0,0,not run,34809,"trial B on the released outline at density 0.62: 2,921 functional hold buffers, +2.4 ps hold at FF in scan_shift on the flow's extraction; not kept; record top_area_power_1_2"
top_trial_d_1_2,prstx,final,97.8,0,11.6,0,not run,4731.8,32901,"trial B on the released outline at density 0.60, the layout of release 1.2; signoff --only slack,electrical,clocks,power,ir,placement PASS; idle ratio 12.09% (full 31.747 mW, idle 3.838 mW); record top_area_power_1_2"
make_signoff_1_2_first,both,final,97.8,0,11.6,0,0,4731.8,32901,"make signoff from a clean clone of commit 6075659 with the locked limits beside it, 90 minutes: lane and top SIGNOFF PASS, lock passed, every own check and bad input PASS; flat hold at FF +3.9 ps on s3_axis_tdata[3], under the 5 ps kept for the release; record make_signoff_1_2"
make_signoff_1_2,both,final,97.8,0,11.6,0,0,4731.9,32902,"make signoff from a clean clone of commit cb0020f with the locked limits beside it, 95 minutes: lane and top SIGNOFF PASS, lock passed, every own check and bad input PASS; flat hold +11.4 / +11.2 ps; idle ratio 12.09%; lane GDS equal to release 1.0"
release_1_2_lane,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"signoff --release on the layout of make_signoff_1_2: SIGNOFF PASS, 28 passed, lock and record passed; commit cb0020f"
release_1_2_top,prstx,final,97.8,0,11.6,0,0,4731.9,32902,"signoff --release on the layout of make_signoff_1_2: SIGNOFF PASS, 30 passed, lock, goals and record passed; commit cb0020f"
eco_1_3_first,prstx,eco,95.2,0,11.99,0,0,4732.6,32914,"functional ECO on the routed release 1.2 top with the scripts of c92b8f1: 3 changed inputs, 12 cells added, 24 nets routed again, no router or antenna fault; the router's timer before and after 95.25 / 95.21 ps setup SS, 11.99 / 11.99 ps hold FF"
noise_scan_1_2,prstx,final,,,,,,,,"the router's noise analysis on a scratch copy of the release 1.2 top (make noise-scan at b75f1b3), repairs taken back: no net named that neighbours could flip; 9 set and reset nets, 13 clock-gate enable nets, 559 SRAM and 604 lane nets tabled"
release_1_3_lane,prstx_lane,final,36.6,0,11.7,0,0,3348.7,22686,"signoff --release on the layout of make_signoff_1_3: SIGNOFF PASS, 28 passed, lock and record passed; commit 86b3e19"
release_1_3_eco,prstx,final,97.8,0,11.6,0,0,4732.6,32914,"signoff --release of prstx_eco on the layout of make_signoff_1_3: SIGNOFF PASS, 31 passed, lock, frozen, goals and record passed; 12 cells added, none moved; commit 86b3e19"
spares_first,prstx,final,,,,0,,,34126,"first top with spares, before the row gaps and delay cells, working tree on 6641db7: 597 hold cells ahead of SRAM pins; the noise scan named the presetn net ahead of the APB reset synchronizer at SS and FF"
sram_lift_trial,prstx,final,68.1,0,10.4,0,,,33849,"trial with every SRAM clock pin moved one tree buffer up, working tree on 6641db7: 158 hold cells ahead of SRAM pins, clk_div4 skew within the top 58.7 ps against 31.9 ps; not used; slacks of the eco stage on the flow's extraction"
gap_fence_trial,prstx,final,110.7,0,8.1,0,,,34077,"trial with the carriers' input word registers held to the row gaps, working tree on 6641db7: 495 hold cells ahead of SRAM pins, 2,683 hold cells in all; slacks of the eco stage on the flow's extraction"
delay_cell_trial,prstx,final,104.2,0,7.8,0,,,33434,"trial with the row gaps and HB delay cells in hold repair, working tree on 6641db7: 587 hold cells ahead of SRAM pins, 2,382 in all; slacks of the eco stage on the flow's extraction"
make_signoff_1_4_lane,prstx_lane,final,49.7,0,10.0,0,0,3392.8,22987,"make signoff of release 1.4 from a clean clone of 7a60056 with the locked limits beside it: SIGNOFF PASS, 27 passed; 320 spares in 16 clusters, 10,379 decap cells"
make_signoff_1_4_top,prstx,final,91.6,0,9.1,0,0,4736.5,33498,"make signoff of release 1.4 from a clean clone of 7a60056: SIGNOFF PASS; 480 spares in 24 clusters, 23,233 decap cells, 600 hold cells ahead of SRAM pins"
make_signoff_1_5_lane,prstx_lane,final,49.7,0,10.0,0,0,3392.8,22987,"make signoff of release 1.5 from a clean clone of 267393a with the locked limits beside it: SIGNOFF PASS, 27 passed; release 1.4's lane, GDS 39a6e7ef... as released"
make_signoff_1_5_top,prstx,final,91.6,0,9.1,0,0,4736.5,33498,"release 1.4's top rebuilt in make signoff of 267393a: SIGNOFF PASS, 29 passed; final DEF and GDS equal release 1.4's checksums"
make_signoff_1_5_eco,prstx,eco,91.6,0,9.1,0,0,4736.5,33498,"the top of release 1.5 in make signoff of 267393a: SIGNOFF PASS, 30 passed; 13 spares used, 0 cells added, removed, moved or resized, 33 nets routed again"
eco_1_5_first,prstx,eco,91.6,0,9.1,0,0,4736.5,33498,"first mapping of the change, working tree on 74fa6eb, sign-off without --record: SIGNOFF PASS, 31 passed; E2 on an OR2 ahead of the sync error inverter cost the tready registers 46 ps of setup, so the second mapping replaced it"
trial_lane,prstx_lane,final,47.7,0,5.1,0,0,3420.2,22779,"first lane of release 2.0, working tree on 1f3499d, sign-off without --record: SIGNOFF FAIL on goals (die 5961 um2 over 5860), record, and mutants and rtl (the design files lacked the gain queue)"
trial_lane2,prstx_lane,final,72.3,0,8.6,0,0,3473.9,23337,"lane of c2f80b5 at the released 108 x 54 um outline with setup repaired to 40 ps, sign-off without --record: every check but record"
trial_top2,prstx,final,99.2,0,11.2,0,0,4944.0,35673,"top of 43550ce, sign-off without --record: SIGNOFF FAIL on goals (35,673 placed cells over 34,000), levels and record; the estimator's zero test had grown its unit by 1,144 cells"
make_signoff_2_0_lane,prstx_lane,final,72.3,0,8.6,0,0,3473.9,23337,"make signoff of 3a18556 from a clean clone with the locked limits beside it: SIGNOFF PASS, 27 passed"
make_signoff_2_0_top,prstx,final,56.3,0,11.3,0,0,4830.0,34264,"make signoff of 3a18556: SIGNOFF PASS, 29 passed; own checks check-floorplan-prstx, check-capture, check-capture-fail, noise-scan and check-power FAIL"
make_signoff_2_0b_lane,prstx_lane,final,65.4,0,11.6,0,0,3497.6,23762,"make signoff of ea7175e from a clean clone with the locked limits beside it: SIGNOFF PASS, 27 passed; release run release_2_0b_lane SIGNOFF PASS, 28 passed"
make_signoff_2_0b_top,prstx,final,117.0,0,10.5,0,0,4799.1,33799,"make signoff of ea7175e: SIGNOFF PASS, 29 passed; stopped during the own checks after flat timing held five carrier inputs under +5 ps of hold in scan_shift at FF (least +3.7 ps)"
make_signoff_2_0c_lane,prstx_lane,final,65.4,0,11.6,0,0,3497.6,23762,"make signoff of 4b403ef (release 2.0) from a clean clone with the locked limits beside it: SIGNOFF PASS, 27 passed; GDS and final DEF equal those of make_signoff_2_0b"
make_signoff_2_0c_top,prstx,final,117.0,0,10.5,0,0,4801.1,33827,"make signoff of 4b403ef (release 2.0): SIGNOFF PASS, 29 passed, every own check PASS; release run release_2_0_top_final SIGNOFF PASS, 30 passed"
make_signoff_2_1_lane,prstx_lane,final,65.4,0,11.6,0,0,3497.6,23762,"make signoff of bc40544 (release 2.1) from a clean clone with the locked limits beside it: SIGNOFF PASS, 27 passed; GDS and final DEF equal those of release 2.0; release run release_2_1_lane SIGNOFF PASS, 28 passed"
make_signoff_2_1_top,prstx,final,117.0,0,10.5,0,0,4801.1,33827,"make signoff of bc40544 (release 2.1): SIGNOFF PASS, 29 passed, goal placed_cells at most 34000 met, every own check PASS; GDS and final DEF equal those of release 2.0; release run release_2_1_top SIGNOFF PASS, 30 passed"
