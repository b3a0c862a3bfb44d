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
