level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_row_builder,functional,port,2667,4.61,23.39,8.81,54.65
bvp_row_builder,macro,branch,412,9.68,21.42,85.97,117.06
bvp_row_builder,scan_hop,branch,12,14.41,18.21,46.24,58.69
bvp_row_builder,scan_hop,clock_gate,3,17.49,17.65,47.63,48.48
bvp_row_builder,scan_hop,leaf,4,21.42,22.49,49.98,53.29
