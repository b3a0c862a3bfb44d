source flow/corners.tcl
read_db $build/5_1_tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
source flow/clock_report.tcl
source flow/legalize.tcl
release_columns

# scan chains by clock leaf
source flow/scan_reorder.tcl
scan_reorder::reorder

# port budgets follow the built tree; the SDC comes after the parasitics, because
# at_mean_arrival picks its reference register on the timing of the moment, and a pick
# without wires sat up to 30 ps off the mean once they were in
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_corner_timing $build/reports/cts_pre_repair.txt
report_clock_latencies $build/reports/cts_latency.txt

# setup at both corners, then hold; func mode times the scan inputs too, and shift mode
# differs only in the scan enable, which is constant in both
repair_timing -setup -skip_buffer_removal -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -verbose
legalize
if {$::env(HOLD_REPAIR)} {
  source flow/hold_delays.tcl
  foreach pass {1 2} {
    estimate_parasitics -placement
    insert_hold_delays $::env(HOLD_MARGIN) $::env(HOLD_SETUP_RESERVE) cts$pass
    legalize
  }
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2 -verbose
  legalize
}
# the repaired placement; its mirroring runs in flow/cts_mirror.tcl, in a session of its own
write_db $build/5_2_repair.odb
