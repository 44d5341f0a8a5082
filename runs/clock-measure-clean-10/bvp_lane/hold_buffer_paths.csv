level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,branch,1,21.48,21.48,92.90,92.90
bvp_lane,functional,port,770,19.71,24.96,27.57,48.67
bvp_lane,macro,branch,96,13.17,25.51,33.36,116.46
bvp_lane,scan_hop,branch,10,17.28,19.57,50.82,62.66
bvp_lane,scan_hop,leaf,1,22.64,22.64,54.47,54.47
