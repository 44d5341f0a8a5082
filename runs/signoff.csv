name,figure,value
bvp_lane,bench_points_per_kcycle,3998
bvp_lane,cell_area_um2,6238.45
bvp_lane,core_area_um2,11933.4
bvp_lane,die_area_um2,12422
bvp_lane,excepted_endpoints,0
bvp_lane,exceptions,3
bvp_lane,hold_slack_ns,0.003274
bvp_lane,period_ns,1.25
bvp_lane,power_mw,28.3295
bvp_lane,setup_slack_ns,0.044183
bvp_lane,synth_cells,30689
bvp_lane,timed_endpoints,39865
bvp_lane,wire_length_um,311829
bvp_lane-eco,bench_points_per_kcycle,3998
bvp_lane-eco,cell_area_um2,6242.62
bvp_lane-eco,core_area_um2,11933.4
bvp_lane-eco,die_area_um2,12422
bvp_lane-eco,excepted_endpoints,0
bvp_lane-eco,exceptions,3
bvp_lane-eco,hold_slack_ns,0.003231
bvp_lane-eco,period_ns,1.25
bvp_lane-eco,power_mw,28.3445
bvp_lane-eco,setup_slack_ns,0.044774
bvp_lane-eco,synth_cells,30999
bvp_lane-eco,timed_endpoints,39881
bvp_lane-eco,wire_length_um,314213
bvp_row_builder,bench_points_per_kcycle,3998
bvp_row_builder,cell_area_um2,7112.42
bvp_row_builder,core_area_um2,28432
bvp_row_builder,die_area_um2,29253.4
bvp_row_builder,excepted_endpoints,3
bvp_row_builder,exceptions,4
bvp_row_builder,hold_slack_ns,0.003037
bvp_row_builder,period_ns,1.25
bvp_row_builder,power_mw,43.6359
bvp_row_builder,setup_slack_ns,0.032243
bvp_row_builder,synth_cells,36839
bvp_row_builder,timed_endpoints,38571
bvp_row_builder,wire_length_um,472417
bvp_top,bench_points_per_kcycle,3998
bvp_top,cell_area_um2,2375.21
bvp_top,core_area_um2,123336
bvp_top,die_area_um2,126766
bvp_top,excepted_endpoints,989
bvp_top,exceptions,14
bvp_top,hold_slack_ns,0.007205
bvp_top,max_delays_ns,1.25
bvp_top,period_ns,1.25
bvp_top,power_mw,163.213
bvp_top,setup_slack_ns,0.041427
bvp_top,synth_cells,10602
bvp_top,timed_endpoints,22537
bvp_top,wire_length_um,314102
bvp_top-eco,bench_points_per_kcycle,3998
bvp_top-eco,cell_area_um2,2375.21
bvp_top-eco,core_area_um2,123336
bvp_top-eco,die_area_um2,126766
bvp_top-eco,excepted_endpoints,989
bvp_top-eco,exceptions,14
bvp_top-eco,hold_slack_ns,0.006911
bvp_top-eco,max_delays_ns,1.25
bvp_top-eco,period_ns,1.25
bvp_top-eco,power_mw,163.273
bvp_top-eco,setup_slack_ns,0.041501
bvp_top-eco,synth_cells,10610
bvp_top-eco,timed_endpoints,22537
bvp_top-eco,wire_length_um,314236
