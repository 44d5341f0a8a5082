level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_row_builder,functional,branch,374,27.26,40.51,84.57,117.54
bvp_row_builder,functional,port,6148,5.88,34.98,14.31,98.03
bvp_row_builder,macro,branch,244,12.60,21.19,83.88,101.26
bvp_row_builder,scan_hop,branch,2143,8.80,20.98,39.17,63.96
bvp_row_builder,scan_hop,clock_gate,11,15.97,22.73,39.28,71.62
