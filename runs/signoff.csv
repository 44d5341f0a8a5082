name,figure,value
bvp_lane,bench_points_per_kcycle,3998
bvp_lane,cell_area_um2,7413.52
bvp_lane,core_area_um2,11933.4
bvp_lane,die_area_um2,12422
bvp_lane,excepted_endpoints,0
bvp_lane,exceptions,3
bvp_lane,hold_slack_ns,0.006769
bvp_lane,period_ns,1.25
bvp_lane,power_mw,27.3725
bvp_lane,setup_slack_ns,0.03905
bvp_lane,synth_cells,34289
bvp_lane,timed_endpoints,51333
bvp_lane,wire_length_um,360264
bvp_lane-eco,bench_points_per_kcycle,3998
bvp_lane-eco,cell_area_um2,7418.54
bvp_lane-eco,core_area_um2,11933.4
bvp_lane-eco,die_area_um2,12422
bvp_lane-eco,excepted_endpoints,0
bvp_lane-eco,exceptions,3
bvp_lane-eco,hold_slack_ns,0.007396
bvp_lane-eco,period_ns,1.25
bvp_lane-eco,power_mw,27.3814
bvp_lane-eco,setup_slack_ns,0.037588
bvp_lane-eco,synth_cells,34397
bvp_lane-eco,timed_endpoints,51349
bvp_lane-eco,wire_length_um,362311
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
bvp_top,cell_area_um2,2377.88
bvp_top,core_area_um2,123336
bvp_top,die_area_um2,126766
bvp_top,excepted_endpoints,989
bvp_top,exceptions,14
bvp_top,hold_slack_ns,0.00573
bvp_top,max_delays_ns,1.25
bvp_top,period_ns,1.25
bvp_top,power_mw,159.396
bvp_top,setup_slack_ns,0.044076
bvp_top,synth_cells,10694
bvp_top,timed_endpoints,22557
bvp_top,wire_length_um,315054
bvp_top-eco,bench_points_per_kcycle,3998
bvp_top-eco,cell_area_um2,2377.88
bvp_top-eco,core_area_um2,123336
bvp_top-eco,die_area_um2,126766
bvp_top-eco,excepted_endpoints,989
bvp_top-eco,exceptions,14
bvp_top-eco,hold_slack_ns,0.005914
bvp_top-eco,max_delays_ns,1.25
bvp_top-eco,period_ns,1.25
bvp_top-eco,power_mw,159.431
bvp_top-eco,setup_slack_ns,0.044015
bvp_top-eco,synth_cells,10660
bvp_top-eco,timed_endpoints,22557
bvp_top-eco,wire_length_um,315196
