run,commit,stage,wns_ps,tns_ps,hold_wns_ps,grt_overflow,drc,cell_area_um2,utilization_pct,note
place_five_lanes,21d6e64,place,55.8,0,-110.4,,,19229,56,placed database of the five-lane netlist with 49 clock gates (ideal clocks)
cts_sram_direct,ddc9aec,cts (before repair),-412.3,-156010,-479.0,,,,,SRAM clock pins straight on the gate outputs (record 001)
cts_sram_buffered,ddc9aec,cts (repair stopped),10.1,0,-150.5,,,,,own buffer per SRAM; hold repair stalled on the lagging field subtrees (record 002)
cts_gates_upsized,b36fae4,cts (setup repair only),17.8,0,-179.1,,,19571,57,field gates upsized and cfg_clk balanced; hold repair left out (record 003)
grt_five_lanes,259e1e3,grt,-302.7,-17117,-183.5,0,,,,global route with repair_design and setup repair before the incremental route; no hold repair (record 004)
route_five_lanes,a21fc51,route (second pass of 30),,,,0,7121,,,20739 violations after the first pass and 7121 at 90% of the second when stopped at the day's stop; no routed database (record 005)
trial_fill_on_grt,8e77645,finish on the global-route database,,,,,,19662,58,fill and GDS on the unrouted database to try the finishing and sign-off scripts (record 005)
place_m5_0312,3148907,place,-24.6,-56.8,,31 (estimate),,,56.3,M5 straps 0.312 um at 2.7 um; drop estimate 1.92% / 1.85% at 75 mW (record 006)
cts_bulk_hold,46b50da,cts (setup and bulk hold repair),-6.3,-19.3,-3.8,,,20662,61,cfg_clk window as inter-clock uncertainty; clock gates in LVT; delay chains at the endpoints; columns released after the tree (record 007)
grt_upper_layers,4ac74f8,grt (two repair rounds),-19.3,-19.3,-4.7,0,,20854,61,M5-M7 adjustment 0.10; delay chains inserted under the placement estimate (record 008)
route_clean,d057fbe,route (extracted in the ECO stage),-32.1,-88.4,-33.4,0,0,20854,61,detailed route clean at iteration 26 of 30 in 55 min on 12 threads; flow's two-corner timing on the extracted routes (record 009)
signoff_route,d057fbe,signoff run --record (whole; no ECO round),-12.8,-67.3,-33.3,0,0,20854,61,SIGNOFF FAIL: rtl and electrical failed; slack open; every other check passed or was not applicable (record 009)
eco_swaps_trial,079be25,eco (threshold swaps on the record 009 routed database),9.3,0,-33.4,,,,,"75 RVT->LVT swaps, no wire changed; 10 min on 4 threads (record 014)"
place_names_ports,079be25,place,55.6,0,-43.9,,,19168,56,"array flops named by element, 877 port buffers (record 012)"
rtl_placed_names,079be25,signoff run --only rtl on the placed database,,,,,,,,"registers all paired; random runs differ in cycle 0 on three reserved bits (record 012)"
cts_leaf_balance,079be25,cts,7.8,0,12.9,,,20107,59,"leaf balance and scan order by leaf; 5,292 delay cells in 3,555 chains (record 013)"
grt_leaf_balance,079be25,grt (two repair rounds),-15.4,,-26.3,0,,,,"hold at pass-through outputs against a reference register 35 ps late at FF (record 013)"
cts_sram_gates,uncommitted,cts,-8.1,-8.1,10.7,,,20099,59,"trial build between 079be25 and ea36a69 (SRAM lead target 95 ps): SRAM gates out of gate-level delays, gates upsized from 15 ps (record 013)"
grt_sram_gates,uncommitted,grt (two repair rounds),-8.6,-8.6,-15.7,0,,,,"trial build; the hold endpoint is a scan input timed with the SS window at FF (record 013)"
ci_side_by_side,9996699,ci,,,,,,,,"16 passed, 0 failed, 21.5 min from an empty build folder"
place_release,98cfe56,place,51.2,0,-45.4,,,,,"release flow; 48,273 cells after synthesis"
rtl_placed_release,98cfe56,signoff run --only rtl on the placed database,,,,,,,,"PASS, 7 of 7 items (record 012)"
cts_release,98cfe56,cts,11.4,0,-6.6,,,,,"4,883 hold cells, skew 67.4 ps SS / 56.8 ps FF (record 013)"
grt_release,98cfe56,grt (two repair rounds),10.6,0,-6.4,0,,,,"6,157 hold cells; the hold endpoints are flow-only pessimism (record 014)"
route_release,98cfe56,route,,,,0,0,,,"clean after 23 iterations, 70 min on 12 threads (50 of them beside a second route)"
eco_release,b3d7e8c,eco (threshold swaps on the extracted routes; swaps applied to the routed database),7.5,0,-16.3,,,,,"87 RVT->LVT swaps; setup -33.5 -> +7.5 ps in the flow's three-corner timing (record 014)"
scan_fix_cts,a829375,cts on the release tree database,,,,,,,,"scan_out follows the new last flop: 10,792 of 10,792 flops on 16 chains, SCAN_SHIFT PASS (record 015)"
signoff_release,b3d7e8c,signoff run --record (whole),7.5,0,-9.4,0,0,8602,,"SIGNOFF OPEN: slack (hold at FF on 63 pass-through inputs) and electrical (171 slew pins at SS) open; 26 passed (record 015)"
signoff_release_bars,b3d7e8c,signoff run --release (whole),7.5,0,-9.4,0,0,8602,,"SIGNOFF FAIL under the release bars: slack and electrical (record 015)"
drc_seeds,b3d7e8c,signoff run --only drc --seed 2 and --seed 3,,,,,0,,,"both pass, 77 of 384 windows each (record 015)"
place_session4,bb612ac,place,51.2,0,-45.4,,,19148,56,"placed database from an empty build folder; the same figures as the release run"
cts_passA,bb612ac,cts,11.4,0,-6.6,,,19987,59,"tree of the release flow with the scan fix; the pass-through first stage: hold at FF +22.5 ps, setup at SS +30.3 ps (one-corner sessions)"
grt_passA,7b54a7e,grt (two repair rounds),9.7,0,-6.9,0,,20248,59,"repair 30% under the slew limit with the scan enable free: worst slew 233 ps in the estimate; route stopped at 40% of its first iteration to free the machine for the next pass"
tree_sram_gates,055f855,clock tree,,,,,,,,"field gate 2 off the builder's delay buffers, BUFx12f SRAM clock buffers: scripts/clock_report.tcl PASS, macro input leads 43 to 57 ps at FF, skew 45.1 ps at FF"
cts_passB,055f855,cts,17.8,0,-6.5,,,19987,59,"4,561 hold cells (4,879 in pass A)"
grt_passB,055f855,grt (two repair rounds),13.2,0,-11.1,0,,20209,59,"the hold endpoint is scan_out[5] against cfg_clk with the flow's 100 ps phase window at FF (sign-off takes 50 ps)"
route_passB,055f855,route,,,,0,0,,,"clean after 17 iterations, 58 min on 12 threads"
eco_passB,055f855,eco (swaps; hold plan on the extracted routes),9.8,0,-17.2,,,,,"42 RVT->LVT swaps, setup -3.1 -> +9.8 ps in the flow's three-corner timing; hold plan: 4 endpoints under 5 ps, all short of setup slack, none inserted (record 016)"
eco_insertion_test,055f855,eco_apply.tcl with a four-chain test plan on a copy of the routed database,,,,,,,,"failed: DRT-1231 on an untouched pin after 28 min; the router took every net through track assignment again (record 016)"
signoff_closure,055f855,signoff run --record (whole),9.8,0,1.0,0,0,8646,,"SIGNOFF PASS, 29 passed; own checks: clock report fails on vector memory 0's lead at FF (39.9 ps against 40) (record 016)"
signoff_closure_release,055f855,signoff run --release (whole),9.8,0,1.0,0,0,8646,,"SIGNOFF PASS, 30 passed, record compared with the committed figures (record 016)"
ci_closure,c32e4df,ci,,,,,,,,"16 passed, 0 failed, 21.2 min from a fresh clone with an empty HOME"
eco_insertion_retry,dd7f1bb,eco_apply.tcl with the retry on DRT-1231 and the same test plan,,,,,,,,"attempts 1 and 2 stopped on scan-enable pins of untouched nets; attempt 3 ended after 30 iterations with 39 violations, 76.5 min (record 016)"
ci_dd7f1bb,dd7f1bb,ci,,,,,,,,"16 passed, 0 failed, 19.7 min from a fresh clone with an empty HOME"
ci_63ab98e,63ab98e,ci,,,,,,,,"16 passed, 0 failed, 20.5 min from a fresh clone with an empty HOME"
tree_sram_step,63ab98e,clock tree,,,,,,,,"SRAM chains sized from each chain's measured step: vector memories 104 ps ahead at SS on the tree, scripts/clock_report.tcl PASS, their input leads 58.1 and 58.8 ps at FF (record 017)"
clean_63ab98e,63ab98e,grt (two repair rounds),-196.9,-1091.6,-26.0,0,,,,"make signoff from an empty folder; an HB4xp67 hold chain shared by two distant loads drove 26.7 fF at 621 ps; detailed route stopped (record 017)"
grt_b03c1ea,b03c1ea,grt (two repair rounds),10.4,0,-9.9,0,,20206,59,"hold chains shared only within 10 um of the first load; round 0 ended at -26.2 ps instead of -397.7 (record 017)"
ci_9816fd1,9816fd1,ci,,,,,,,,"16 passed, 0 failed, 33.6 min from a fresh clone with an empty HOME, at nice 10 beside the clean rebuild's detailed route"
clean_cts,b03c1ea,cts,17.8,0,-6.5,,,19983,59,"make signoff from an empty folder in a fresh clone (record 017)"
clean_grt,b03c1ea,grt (two repair rounds),10.4,0,-9.9,0,,20206,59,"the same figures as the trial of the same commit (record 017)"
clean_route,b03c1ea,detailed route,,,,,0,,,"clean after 17 iterations, 51.5 min of routing on 12 threads, peak 21.3 GB (record 017)"
clean_eco,b03c1ea,eco on the extracted routes in three corners,11.1,0,-11.8,,0,,,"setup -6.3 -> +11.1 ps with 25 swaps; hold plan: 1 endpoint under 5 ps, short of setup slack, none inserted (record 017)"
signoff_clean_rebuilt,b03c1ea,signoff run --record (whole) from make signoff,,,,,,,,"FAIL rebuilt: the committed views were the closure pass's; stopped after the quick checks (record 017)"
signoff_clean,d1d9bb0,signoff run --record (whole) on the clean rebuild,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 29 passed; own checks all pass; views-check 39 of 39 (record 017)"
signoff_clean_release,98813bb,signoff run --release (whole) on the clean rebuild,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 30 passed, record compared with the committed figures, pending list empty (record 017)"
ci_da006a5,da006a5,ci,,,,,,,,"16 passed, 0 failed, 19.8 min from a fresh clone with an empty HOME, beside the release run"
eco_test_passthrough_rip,2ccedc5,ECO insertion test (a script outside the flow): the 13 nets named by the 39 violations of record 016's test lose their wires and route again,,,,,0,,,"closure pass's routed database with record 016's four pass-through chains; 120 violations after the 0th iteration, none after the 6th, 16.4 min on 8 threads (record 018)"
eco_test40_named,e1b04e4,ECO insertion test: 40 least-slack endpoints of an ECO_HOLD_MARGIN=20 plan on the clean rebuild's routed database,,,,,19,,,"attempt 1 DRT-1231 on block_current[146]_reg/SE; attempt 2 19 violations; attempt 3 (22 named nets routed again) the same 19; attempt 4 stopped (record 018)"
eco_test40_margin,5b80409,ECO insertion test: the same plan with every signal net within 1 um of a violation routed again,,,,,19,,,"attempt 3 routed 846 nets again: 2484 violations, then the same 19 as attempt 2; attempt 4 stopped (record 018)"
rebuild_018,e1b04e4,make signoff in a fresh clone from an empty build folder,11.1,0,-11.8,0,0,8643,,"flow 1 h 50 min to the views; grt +10.4/-9.9 ps, route clean after 17 iterations (52.4 min), ECO 25 swaps, hold plan empty; 6_final.odb byte-identical to record 017's (record 018)"
signoff_018_nolock,e1b04e4,signoff run --record inside make signoff,,,,,,,,"lock N/A (no specification lock beside the fresh clone); stopped after the quick checks; make went on to own checks: all pass (record 018)"
signoff_018,e1b04e4,signoff run --record (whole) on the rebuild of record 018,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 29 passed, 37 min; figures equal to runs/signoff.csv (record 018)"
rebuild_018_head,5b80409,make gds views in the same clone at commit 5b80409 (ECO stage onwards),,,,,,,,"hold plan and 25 swaps as before; 6_final.odb byte-identical; signoff --only rebuilt PASS (record 018)"
signoff_018_release,5b80409,signoff run --release (whole) on the database of record 018,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 30 passed, record compared with the committed figures, pending list empty (record 018)"
ci_770f008,770f008,ci,,,,,,,,"16 passed, 0 failed, 19.7 min from a fresh clone with an empty HOME, beside an ECO test"
eco_test40_padding,5b80409,ECO insertion test (a copy of the stage outside the flow): the same plan with one free site beside each new cell,,,,,30,,,"attempt 1 DRT-1231 on the same pin; attempt 2 90 then 30 violations, 23 on one column at x 123.4-123.7 um beside window bank 3; attempt 3 stopped for want of time (record 018)"
eco_test_reroute_none,74a22aa,detailed_route run again on the unchanged routed database of record 018 (a probe script),,,,,,,,"pin access 8.2 min; the 0th iteration stopped at 70% on DRT-1231 at block_current[146]_reg/SE with no violation counted (record 019)"
eco_test21_nosram,74a22aa,"ECO insertion test: the 21 endpoints of the 40-endpoint plan that are not SRAM write-data pins, route attempts in one session",,,,,9,,,"attempt 1 DRT-1231 after counting 9; attempt 2 began with those 9 counted, then 56, 14, 18 and 9 for 18 iterations; attempt 3 (632 nets off) began with 9 counted again; stopped (record 019)"
eco_test40_fresh,74a22aa,ECO insertion test (a copy of the stage outside the flow): the 40-endpoint plan in a fresh session with net7424's wire off before the first route,,,,,0,,,"48, 1, 1, 0 violations; 15.6 min of routing after 7.5 min of pin access, 7 threads (record 019)"
eco_test40_flow,cbea1d1,"ECO stage (flow/eco_apply.tcl, flow/eco_route.sh) on the 40-endpoint plan, one process per route attempt",,,,,0,,,"attempt 1 DRT-1231 (19 min); attempt 2 with net7424 off: 48, 1, 1, 0 violations (35 min); 54 min on 8 threads beside another run; probe: hold slack at the 40 endpoints 8.4 -> 53.7 ps, their setup slack 190.1 -> 75.3 ps (record 019)"
eco_test120_flow,cbea1d1,"ECO stage on the 120 least-slack endpoints of the ECO_HOLD_MARGIN=20 plan, one process per route attempt",,,,,0,,,"attempt 1 DRT-1231 (21 min); attempt 2 with net7424 off: 92, 4, 4, 1, 1, 0 violations (38.5 min); 60 min on 7 threads beside another run (record 019)"
eco_test_one_attempt,e71929d,"the eco-test commands on the 120-endpoint plan with ECO_ROUTE_ATTEMPTS=1, a run that must fail",,,,,,,,"attempt 1 stopped on DRT-1231 (about 15 min, 3 threads); eco_route.sh wrote 7_eco_failed.odb and exited 1 (record 019)"
rebuild_019,5b2fe7a,make signoff in a fresh clone from an empty build folder (flow of commit cbea1d1),16.7,0,8.4,0,0,8643,,"flow 1 h 47 min to the views; grt +10.4/-9.9 ps, route clean after 17 iterations (44.7 min, 12 threads), ECO 25 swaps, no hold chains; views byte-identical to the committed ones (record 019)"
signoff_019,5b2fe7a,signoff run --record (whole) inside make signoff,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 29 passed, lock PASS; figures equal to runs/signoff.csv; own checks all pass (record 019)"
ci_5b2fe7a,5b2fe7a,ci,,,,,,,,"16 passed, 0 failed, 20 min from a fresh clone with an empty HOME, beside the rebuild (record 019)"
signoff_019_release,5b2fe7a,signoff run --release (whole) on the database of record 019,16.7,0,8.4,0,0,8643,,"SIGNOFF PASS, 30 passed, record compared with the committed figures (15 of 15), pending list empty (record 019)"
eco_test_make_019,bf40279,"make eco-test ROUTE_THREADS=8 in the clone of record 019 (the 120-endpoint plan on the rebuilt routed database, through make)",,,,,0,,,"exit 0 in 46.3 min; attempt 1 DRT-1231 at block_current[146]_reg/SE (21 min); attempt 2 with net7424 off: 92, 4, 4, 1, 1, 0 violations, clean; beside signoff --release (record 019)"
tree_enable_reset,,cts (tree),,,,,,,,"first layout of the mended RTL (a commit later amended) with the reset ORed into the root gates' enable pins: field gate 2 behind 11 builder delay buffers, core_clk register skew 89.6 ps at SS after the tree and 102.6 ps after global routing (limit 80); stopped in detailed routing (record 020)"
tree_test_input,2341dc9,cts (tree),,,,,,,,"reset on the root gates' test input: core_clk register skew 75.7 ps at SS after the tree, field gate 2's registers 560 ps against 505 to 513; stopped in global routing (record 020)"
tree_bypass_two,e14c0ee,cts (tree),10.9,0,-3.1,,,,,"clock balance skips at most 2 delay buffers: skew 47.1 ps at SS and 49.4 ps at FF on the same placed database; timing after tree repair (record 020)"
layout_020,e14c0ee,route and ECO,7.7,0,-22.2,0,0,,,"grt +7.7/-22.2 ps (one scan input), route clean after 21 iterations (45.5 min, 12 threads), ECO 64 swaps on 9 paths and 11 hold cells, route attempt 2 clean after DRT-1231 in attempt 1 (record 020)"
signoff_020,612ca4e,signoff --record,13.1,0,-4.0,0,0,8701,,"SIGNOFF FAIL: 27 passed; failed slack (hold at TT -4.0 ps, one endpoint) and clocks (clock slew 133.4 ps at TT on 9 pins, limit 60); own checks all pass, skew 55.4 ps SS and 54.6 ps FF (record 020)"
ci_e14c0ee,e14c0ee,CI,,,,,,,,"16 passed, 0 failed, 15 min 47 s, empty HOME (record 020)"
eco_bufx2_020,1c6914c,ECO and signoff --only timing,13.1,0,5.1,,0,,,"ECO stage again on record 020's routed database: 13 hold cells, none short; slack pass, clocks fail on the same 9 pins at 133.4 ps (record 020)"
grt_fresh_route,813f97c,global route,-12.4,-23.6,-42.9,0,,,,"fresh global route after the repair rounds: hold -1,374 ps in all, two leaf registers 114 and 108 ps of clock slew at TT from guides; stopped in detailed route, reverted in 410413b (record 021)"
layout_021,410413b,route and ECO,-26.0,-141.6,1.8,0,0,,,"81 registers moved and 7 leaf buffers added at the tree; grt clock slew at TT 35.1 ps worst register; ECO 200 swaps, +5.0 ps own timing, 35 hold endpoints, route clean in attempt 3 (record 021)"
signoff_021,410413b,signoff --record,-20.1,,5.2,0,0,8772.5,,"SIGNOFF FAIL: 26 passed; failed slack (setup SS -20.1 ps, 81 pass-through input paths), clocks (port skew 52.1 ps, one register; clock slew passes at 31.8 ps), rebuilt (views of record 020) (record 021)"
ci_9f9d425,9f9d425,CI,,,,,,,,"16 passed, 0 failed, 18 min 12 s, empty HOME (record 021)"
sdc_order_cts,f7cb764,cts (tree repair),22.3,,,,,,,"pass_in_data[282] at SS on the tree database with the SDC read after the placement estimate: +22.3 ps slow corner alone, +22.7 three corners; read before it -6.9 and +53.3 (record 022)"
layout_022a,f7cb764,route and ECO,14.4,0,-9.4,0,0,,,"grt +10.9/-5.2 ps; route clean in 19 min (12 threads); ECO 103 swaps on 18 paths, 180 hold endpoints with an HB4xp67 on four pass-through inputs, route clean in attempt 3 after DRT-1231 twice (record 022)"
signoff_022a,a93a2b2,signoff --record,-59.1,-135.7,5.0,0,0,8750.9,,"SIGNOFF FAIL: 27 passed; slack open (setup SS -59.1 ps at pass_in_data[295], 3 endpoints, behind an ECO HB4xp67 of 170.6 ps), clocks failed only on the stale port-skew row; own checks pass (record 022)"
layout_022b,0024b18,ECO,14.4,0,-9.4,,0,,,"ECO stage again on layout_022a's routed database: 180 BUFx2, route clean in attempt 3 after DRT-1231 twice; sign-off in a clone without the lock: all pass but the two stale pending rows, setup +14.3 ps (record 022)"
layout_022c,aafb6ec,tree repair to ECO,6.5,0,0.0,0,0,,,"hold_chain takes the smallest covering cell: tree stage +12.5/+1.7 ps (was -34.2/-6.9), grt -8.1/+2.2 ps, ECO 47 swaps and no hold cell (record 022)"
signoff_022c,812cffb,signoff --record,6.7,0,5.1,0,1,8574,,"SIGNOFF FAIL: 28 passed; routing failed on one Corner_Spacing marker on M4 (net3900, net7379) that the router had not reported; change reverted in c6bf89a (record 022)"
signoff_022,a77c15f,signoff --record (whole),14.3,0,5.0,0,0,8750.5,,"SIGNOFF PASS, 29 passed, lock PASS, on the layout of layout_022b; own checks all pass (record 022)"
signoff_022_release,9d79f4e,signoff run --release (whole) on the layout of record 022,14.3,0,5.0,0,0,8750.5,,"SIGNOFF PASS, 30 passed, record compared with the committed figures (15 of 15), pending list empty (record 022)"
ci_269bd21,269bd21,CI,,,,,,,,"16 passed, 0 failed, 11 min from a fresh clone with an empty HOME (record 022)"
signoff_022_clean,ce7c972,make signoff from an empty build folder (fresh clone),12.3,0,9.2,0,0,8688.9,,"SIGNOFF FAIL: 28 passed; failed rebuilt only (layout differs from the signed-off one from optimize_mirroring in the tree-repair stage onwards); own checks all pass (record 022)"
repeat_023,ce7c972,tree repair four times from one tree database,,,,,,,,"every database up to optimize_mirroring the same; the mirroring gave four results (HPWL 461087.8 to 461089.0 um); in a session of its own on the database read back, three of three the same (record 023)"
build_023ab,665ddd2,make gds views twice side by side from empty build folders (fresh clones),7.1,0,-3.3,0,0,,,"ECO figures (6 swaps, 12 BUFx2, route clean in attempt 1); every stage database and the LEF, Liberty, SDC and netlists the same in both; GDS and SPEF differed by dates only, fixed in da3fa4d (record 023)"
signoff_023a,da3798a,signoff run (whole) on the build of 665ddd2/da3fa4d,6.3,0,5.3,0,0,8706.8,,"SIGNOFF PASS, 30 passed, with the views committed at d575935 (record 023)"
signoff_023,da3798a,make signoff from an empty build folder (fresh clone),6.3,0,5.3,0,0,8706.8,,"SIGNOFF PASS, 29 passed (--record); own checks all pass; make exit 0; every stage and view byte for byte as in build_023ab (record 023)"
signoff_023_release,4043964,signoff run --release (whole) on the layout of record 023,6.3,0,5.3,0,0,8706.8,,"SIGNOFF PASS, 30 passed, record compared with the committed figures (15 of 15), pending list empty (record 023)"
ci_4043964,4043964,CI,,,,,,,,"16 passed, 0 failed, 13 min from a fresh clone with an empty HOME (record 023)"
