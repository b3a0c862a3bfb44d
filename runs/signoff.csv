name,figure,value
motion_estimator,bench_cycles_per_block,42.4
motion_estimator,cell_area_um2,8643.37
motion_estimator,core_area_um2,34047.7
motion_estimator,die_area_um2,35693.4
motion_estimator,excepted_endpoints,0
motion_estimator,exceptions,2
motion_estimator,hold_slack_ns,0.008396
motion_estimator,period_ns,1
motion_estimator,power_mw,62.8423
motion_estimator,setup_slack_ns,0.016736
motion_estimator,synth_cells,47640
motion_estimator,timed_endpoints,46894
motion_estimator,wire_length_um,575561
