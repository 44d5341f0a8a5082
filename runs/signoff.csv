name,figure,value
bvp_lane,bench_points_per_kcycle,3397
bvp_lane,cell_area_um2,6045.48
bvp_lane,core_area_um2,11173.4
bvp_lane,die_area_um2,11643.1
bvp_lane,excepted_endpoints,0
bvp_lane,exceptions,3
bvp_lane,hold_slack_ns,0.004097
bvp_lane,period_ns,1.25
bvp_lane,power_mw,27.6406
bvp_lane,setup_slack_ns,0.049906
bvp_lane,synth_cells,28242
bvp_lane,timed_endpoints,36659
bvp_lane,wire_length_um,288543
