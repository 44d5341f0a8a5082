level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,port,730,16.74,23.64,44.67,63.55
bvp_lane,macro,branch,202,13.06,27.37,80.51,126.12
bvp_lane,scan_hop,branch,15,15.22,19.88,40.53,60.13
bvp_lane,scan_hop,clock_gate,1,19.77,19.77,72.42,72.42
