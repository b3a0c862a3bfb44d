name,figure,value
motion_estimator,bench_cycles_per_block,42.4
motion_estimator,cell_area_um2,8750.49
motion_estimator,core_area_um2,34047.7
motion_estimator,die_area_um2,35693.4
motion_estimator,excepted_endpoints,0
motion_estimator,exceptions,2
motion_estimator,hold_slack_ns,0.004977
motion_estimator,period_ns,1
motion_estimator,power_mw,62.8941
motion_estimator,setup_slack_ns,0.014327
motion_estimator,synth_cells,47728
motion_estimator,timed_endpoints,46903
motion_estimator,wire_length_um,581696
