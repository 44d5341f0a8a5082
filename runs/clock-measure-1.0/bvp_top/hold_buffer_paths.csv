level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,branch,1,26.00,26.00,82.95,82.95
bvp_top,functional,port,1857,1.02,16.99,30.60,69.14
bvp_top,scan_hop,branch,169,14.75,20.43,43.03,62.96
bvp_top,untimed,untimed,8,,,,
