level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,port,1607,17.03,30.85,30.62,62.03
bvp_lane,macro,branch,96,15.84,27.23,66.37,115.98
bvp_lane,scan_hop,branch,16,14.38,23.00,53.21,66.64
bvp_lane,scan_hop,clock_gate,1,26.97,26.97,86.26,86.26
bvp_lane,scan_hop,leaf,4,21.98,24.41,53.50,58.36
