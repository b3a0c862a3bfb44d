name,figure,value
motion_estimator,bench_cycles_per_block,42.4
motion_estimator,cell_area_um2,8706.84
motion_estimator,core_area_um2,34047.7
motion_estimator,die_area_um2,35693.4
motion_estimator,excepted_endpoints,0
motion_estimator,exceptions,2
motion_estimator,hold_slack_ns,0.005265
motion_estimator,period_ns,1
motion_estimator,power_mw,62.6223
motion_estimator,setup_slack_ns,0.006317
motion_estimator,synth_cells,47728
motion_estimator,timed_endpoints,46903
motion_estimator,wire_length_um,572090
