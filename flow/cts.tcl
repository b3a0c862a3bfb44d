source flow/corners.tcl
read_db $build/4_place.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]
set block [ord::get_db_block]

# the tree builder would put the SRAMs on a macro tree of their own, well ahead of their
# registers, so their clock pins are taken off and hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# tree
set clock_buffers [lmap size $::env(CTS_BUFFERS) { string cat BUF$size _ASAP7_75t_$primary_vt }]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -balance_levels \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]

# SRAM clocks: each goes back onto the net that fed it before the tree, now the root of
# its gated subtree, which leads the registers below it by the subtree's depth
foreach name [lsort [dict keys $sram_clocks]] {
  set net [$block findNet [dict get $sram_clocks $name]]
  [[$block findInst $name] findITerm clk] connect $net
}

# SRAM leads and cfg_clk's insertion delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/clock_balance.tcl
report_clock_latencies $build/reports/cts_latency_tree.txt
write_db $build/5_1_tree.odb

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_corner_timing $build/reports/cts_pre_repair.txt
report_clock_latencies $build/reports/cts_latency.txt

# setup at both corners in func mode, then hold with the scan enable free so that the
# shift paths are repaired too
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_enable]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -verbose
set_case_analysis 0 [get_ports scan_enable]

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/5_cts.odb

estimate_parasitics -placement
report_corner_timing $build/reports/cts_timing.txt
tee -quiet -file $build/reports/cts_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $build/reports/cts_paths.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast}
report_clock_latencies $build/reports/cts_latency.txt
tee -quiet -file $build/reports/cts_area.txt {report_design_area}
puts [exec cat $build/reports/cts_timing.txt $build/reports/cts_area.txt]
