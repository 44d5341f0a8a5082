level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1169,8.40,13.44,37.24,52.74
bvp_top,scan_hop,branch,3,19.01,19.21,59.54,59.72
bvp_top,untimed,untimed,4,,,,
