level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,port,737,18.63,28.39,27.85,51.23
bvp_lane,macro,branch,80,13.67,29.00,35.61,114.62
bvp_lane,scan_hop,branch,13,18.76,21.24,60.46,69.54
bvp_lane,scan_hop,clock_gate,1,23.17,23.17,87.04,87.04
