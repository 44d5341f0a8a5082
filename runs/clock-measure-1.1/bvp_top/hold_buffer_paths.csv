level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1365,8.87,15.69,42.33,64.18
bvp_top,untimed,untimed,2,,,,
