name,figure,value
bvp_lane,bench_points_per_kcycle,3998
bvp_lane,cell_area_um2,7814.06
bvp_lane,core_area_um2,11933.4
bvp_lane,die_area_um2,12422
bvp_lane,excepted_endpoints,0
bvp_lane,exceptions,3
bvp_lane,hold_slack_ns,0.00751
bvp_lane,period_ns,1.25
bvp_lane,power_mw,27.4091
bvp_lane,setup_slack_ns,0.042557
bvp_lane,synth_cells,37332
bvp_lane,timed_endpoints,54605
bvp_lane,wire_length_um,362024
bvp_lane-eco,bench_points_per_kcycle,3998
bvp_lane-eco,cell_area_um2,7816.96
bvp_lane-eco,core_area_um2,11933.4
bvp_lane-eco,die_area_um2,12422
bvp_lane-eco,excepted_endpoints,0
bvp_lane-eco,exceptions,3
bvp_lane-eco,hold_slack_ns,0.007016
bvp_lane-eco,period_ns,1.25
bvp_lane-eco,power_mw,27.4133
bvp_lane-eco,setup_slack_ns,0.03934
bvp_lane-eco,synth_cells,36635
bvp_lane-eco,timed_endpoints,54621
bvp_lane-eco,wire_length_um,363346
bvp_row_builder,bench_points_per_kcycle,3998
bvp_row_builder,cell_area_um2,7880.23
bvp_row_builder,core_area_um2,28432
bvp_row_builder,die_area_um2,29253.4
bvp_row_builder,excepted_endpoints,3
bvp_row_builder,exceptions,4
bvp_row_builder,hold_slack_ns,0.006229
bvp_row_builder,period_ns,1.25
bvp_row_builder,power_mw,43.5808
bvp_row_builder,setup_slack_ns,0.039761
bvp_row_builder,synth_cells,41743
bvp_row_builder,timed_endpoints,45091
bvp_row_builder,wire_length_um,483477
bvp_top,bench_points_per_kcycle,3998
bvp_top,cell_area_um2,2357.24
bvp_top,core_area_um2,123336
bvp_top,die_area_um2,126766
bvp_top,excepted_endpoints,989
bvp_top,exceptions,14
bvp_top,hold_slack_ns,0.006408
bvp_top,max_delays_ns,1.25
bvp_top,period_ns,1.25
bvp_top,power_mw,159.456
bvp_top,setup_slack_ns,0.053541
bvp_top,synth_cells,10694
bvp_top,timed_endpoints,22557
bvp_top,wire_length_um,315728
bvp_top-eco,bench_points_per_kcycle,3998
bvp_top-eco,cell_area_um2,2357.24
bvp_top-eco,core_area_um2,123336
bvp_top-eco,die_area_um2,126766
bvp_top-eco,excepted_endpoints,989
bvp_top-eco,exceptions,14
bvp_top-eco,hold_slack_ns,0.0064
bvp_top-eco,max_delays_ns,1.25
bvp_top-eco,period_ns,1.25
bvp_top-eco,power_mw,159.473
bvp_top-eco,setup_slack_ns,0.053221
bvp_top-eco,synth_cells,10660
bvp_top-eco,timed_endpoints,22557
bvp_top-eco,wire_length_um,315889
