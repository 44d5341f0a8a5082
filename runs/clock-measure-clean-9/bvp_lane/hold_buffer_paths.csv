level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,port,599,20.61,26.19,32.20,43.61
bvp_lane,macro,branch,178,14.06,30.07,12.56,98.05
bvp_lane,scan_hop,branch,7,15.30,20.38,53.62,66.34
bvp_lane,scan_hop,clock_gate,1,21.72,21.72,82.25,82.25
