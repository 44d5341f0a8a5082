name,figure,value
bvp_lane,bench_points_per_kcycle,3998
bvp_lane,cell_area_um2,7166.48
bvp_lane,core_area_um2,11933.4
bvp_lane,die_area_um2,12422
bvp_lane,excepted_endpoints,0
bvp_lane,exceptions,3
bvp_lane,hold_slack_ns,0.007318
bvp_lane,period_ns,1.25
bvp_lane,power_mw,28.3202
bvp_lane,setup_slack_ns,0.051435
bvp_lane,synth_cells,35004
bvp_lane,timed_endpoints,48149
bvp_lane,wire_length_um,334444
bvp_lane-eco,bench_points_per_kcycle,3998
bvp_lane-eco,cell_area_um2,7170.6
bvp_lane-eco,core_area_um2,11933.4
bvp_lane-eco,die_area_um2,12422
bvp_lane-eco,excepted_endpoints,0
bvp_lane-eco,exceptions,3
bvp_lane-eco,hold_slack_ns,0.006784
bvp_lane-eco,period_ns,1.25
bvp_lane-eco,power_mw,28.3326
bvp_lane-eco,setup_slack_ns,0.051399
bvp_lane-eco,synth_cells,35016
bvp_lane-eco,timed_endpoints,48165
bvp_lane-eco,wire_length_um,336814
bvp_row_builder,bench_points_per_kcycle,3998
bvp_row_builder,cell_area_um2,6947.84
bvp_row_builder,core_area_um2,28432
bvp_row_builder,die_area_um2,29253.4
bvp_row_builder,excepted_endpoints,3
bvp_row_builder,exceptions,4
bvp_row_builder,hold_slack_ns,0.005718
bvp_row_builder,period_ns,1.25
bvp_row_builder,power_mw,43.5316
bvp_row_builder,setup_slack_ns,0.035619
bvp_row_builder,synth_cells,36839
bvp_row_builder,timed_endpoints,38571
bvp_row_builder,wire_length_um,470108
bvp_top,bench_points_per_kcycle,3998
bvp_top,cell_area_um2,2394.2
bvp_top,core_area_um2,123336
bvp_top,die_area_um2,126766
bvp_top,excepted_endpoints,989
bvp_top,exceptions,14
bvp_top,hold_slack_ns,0.006706
bvp_top,max_delays_ns,1.25
bvp_top,period_ns,1.25
bvp_top,power_mw,163.277
bvp_top,setup_slack_ns,0.037009
bvp_top,synth_cells,10666
bvp_top,timed_endpoints,22557
bvp_top,wire_length_um,317858
bvp_top-eco,bench_points_per_kcycle,3998
bvp_top-eco,cell_area_um2,2394.2
bvp_top-eco,core_area_um2,123336
bvp_top-eco,die_area_um2,126766
bvp_top-eco,excepted_endpoints,989
bvp_top-eco,exceptions,14
bvp_top-eco,hold_slack_ns,0.006295
bvp_top-eco,max_delays_ns,1.25
bvp_top-eco,period_ns,1.25
bvp_top-eco,power_mw,163.327
bvp_top-eco,setup_slack_ns,0.037014
bvp_top-eco,synth_cells,10661
bvp_top-eco,timed_endpoints,22557
bvp_top-eco,wire_length_um,318016
