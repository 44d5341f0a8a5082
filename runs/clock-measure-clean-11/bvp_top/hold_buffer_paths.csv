level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1288,10.20,16.40,40.00,63.44
bvp_top,scan_hop,leaf,1,19.86,19.86,47.83,47.83
bvp_top,untimed,untimed,1,,,,
