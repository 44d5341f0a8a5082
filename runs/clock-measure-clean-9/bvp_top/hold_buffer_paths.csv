level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1035,8.82,13.29,36.83,52.03
bvp_top,scan_hop,branch,1,19.42,19.42,45.21,45.21
bvp_top,untimed,untimed,1,,,,
