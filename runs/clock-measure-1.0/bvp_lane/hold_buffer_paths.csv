level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,branch,18,24.33,29.49,87.66,108.08
bvp_lane,functional,port,2005,12.18,24.66,60.23,101.18
bvp_lane,macro,branch,194,16.75,33.44,50.53,113.79
bvp_lane,scan_hop,branch,3647,6.25,19.66,28.31,63.14
