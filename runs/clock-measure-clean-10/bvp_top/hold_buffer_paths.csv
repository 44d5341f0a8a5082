level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1123,6.99,12.84,36.39,53.80
bvp_top,scan_hop,branch,1,15.86,15.86,54.42,54.42
bvp_top,untimed,untimed,1,,,,
