source flow/corners.tcl
read_db $build/6_grt.odb
set_thread_count $::env(ROUTE_THREADS)

# ASAP7 has no antenna rules, so the check is only reported
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
write_db $build/7_route.odb
