source flow/views.tcl
read_db $build/4_1_global.odb
read_sdc constraints/func.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use [lmap pattern $::env(SYNTH_DONT_USE) { get_lib_cells */$pattern }]

# electrical repair; repair_design skips a net under case analysis, so the scan enable
# is freed while its buffer tree is built
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
source flow/port_buffers.tcl
buffer_bare_ports port_buffer
repair_design
set_case_analysis 0 [get_ports scan_enable]
global_connect

source flow/legalize.tcl

# legal placement
legalize
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

# reports at the slow corner, func mode
estimate_parasitics -placement
set reports $build/reports
tee -quiet -file $reports/place_timing.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/place_timing.txt {report_tns -digits 1}
tee -quiet -append -file $reports/place_timing.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/place_timing.txt {report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1}
tee -quiet -file $reports/place_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/place_area.txt {report_design_area}
tee -quiet -file $reports/place_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach file {place_timing place_area} {
  set channel [open $reports/$file.txt]
  puts [read $channel]
  close $channel
}
