# Mirroring of the legal placement (flow/place.tcl) and the stage's reports.
# optimize_mirroring runs first in this session, on the database read back from disk: at the
# end of a session that had repaired and legalised the netlist it gave a different result
# each time from identical inputs (flow/cts_mirror.tcl), and on a database read back from
# disk the same result each time.
source flow/views.tcl
read_db $build/4_2_legal.odb
optimize_mirroring
check_placement -verbose
write_db $build/4_place.odb

read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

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
