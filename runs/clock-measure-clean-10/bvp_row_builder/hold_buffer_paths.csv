level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_row_builder,functional,branch,4,18.58,24.87,43.26,59.90
bvp_row_builder,functional,port,2287,-0.24,11.00,31.87,60.37
bvp_row_builder,macro,branch,284,11.37,21.33,90.25,110.31
bvp_row_builder,scan_hop,branch,7,16.44,18.66,51.45,57.42
bvp_row_builder,scan_hop,clock_gate,3,17.72,20.67,50.70,53.01
bvp_row_builder,scan_hop,leaf,15,20.11,22.92,47.19,52.08
