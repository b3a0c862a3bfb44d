# Mirroring of the repaired placement (flow/cts_repair.tcl) and the stage's reports.
# optimize_mirroring runs first in this session, on the database read back from disk. Run
# at the end of the repair session, after the tree's repair, hold delays and legalisations,
# it gave a different result each time from identical inputs (HPWL 461,087.8 to 461,090.6 um
# in six runs, 20,106 or 20,108 cells mirrored, at one thread as at four), while every
# database written before it in that session was the same each time; on the database
# written just before it and read back, it gave the same result in each of three runs.
source flow/corners.tcl
read_db $build/5_2_repair.odb
optimize_mirroring
check_placement -verbose
write_db $build/5_cts.odb

# reports; the SDC comes after the parasitics, as in flow/cts_repair.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/clock_report.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_corner_timing $build/reports/cts_timing.txt
tee -quiet -file $build/reports/cts_paths.txt {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $build/reports/cts_paths.txt {report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -corner fast}
report_clock_latencies $build/reports/cts_latency.txt
tee -quiet -file $build/reports/cts_area.txt {report_design_area}
puts [exec cat $build/reports/cts_timing.txt $build/reports/cts_area.txt]
