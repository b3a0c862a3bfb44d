source flow/corners.tcl
read_db $build/5_cts.odb

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-M4 $::env(ROUTE_ADJUSTMENT)

# over the banks only M5 to M7 are free, and the fetch data to the outer fields and the
# pass-through both cross there on M6; these layers have no cell pins to reach, so they
# keep more of their tracks (0.25 left 1,079 overflowed edges over banks 2 and 3)
set_global_routing_layer_adjustment M5-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT_UPPER)
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
source flow/hold_delays.tcl
source flow/legalize.tcl

# global route; overflow stops the flow here unless it is allowed for a trial run
set reports $build/reports
set congestion_args [list -congestion_iterations $::env(GRT_ITERATIONS)]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend congestion_args -allow_congestion
}
global_route {*}$congestion_args -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# the SDC on the routes' parasitics, for the reference register of the port budgets
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_corner_timing $reports/grt_pre_repair.txt

# repair on the routes' parasitics; legalization and the incremental route after each
# round change the wires again, so the next round starts from them. repair_timing -hold
# is left to the ECO stage, because it routes the dirty nets again after every pass here
# and took over ten minutes for 107 endpoints
for {set round 0} {$round < $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  # electrical repair on the routes' estimate: the extracted wires of the release run came
  # out up to 29% slower in slew than this estimate on the pass-through crossing (413 ps
  # against the 320 ps limit), so repair works to GRT_SLEW_MARGIN percent under the limit;
  # the scan enable is freed as in placement, because the tree stage upsized the clock
  # gates whose SE pins it drives (361 ps at TT and FF in the release run)
  unset_case_analysis [get_ports scan_enable]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_enable]
  repair_timing -setup -skip_buffer_removal -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -verbose
  if {$::env(HOLD_REPAIR)} {
    insert_hold_delays $::env(HOLD_MARGIN) $::env(HOLD_SETUP_RESERVE) grt$round 1
    estimate_parasitics -global_routing
  }
  legalize
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corner_timing $reports/grt_round_$round.txt
}
check_placement -verbose
write_db $build/6_grt.odb

estimate_parasitics -global_routing
report_corner_timing $reports/grt_timing.txt
tee -quiet -file $reports/grt_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/grt_paths.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast}
tee -quiet -file $reports/grt_area.txt {report_design_area}
puts [exec cat $reports/grt_timing.txt $reports/grt_area.txt]

# detailed routing takes an hour, so a global route far from timing stops here
set worst [worst_slack -max]
if {$worst < -$::env(GRT_SETUP_STOP)} {
  error [format "global route: setup %.1f ps at SS, more than %s ps short, see %s" \
    $worst $::env(GRT_SETUP_STOP) $reports/grt_paths.txt]
}
