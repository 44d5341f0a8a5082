level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_lane,functional,port,942,11.43,19.69,31.13,51.25
bvp_lane,macro,branch,122,11.09,29.82,77.91,125.39
bvp_lane,scan_hop,branch,9,18.66,20.88,54.04,62.36
bvp_lane,scan_hop,clock_gate,2,21.13,22.05,72.63,76.30
