level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_top,functional,port,1132,8.64,14.09,41.30,56.39
bvp_top,scan_hop,branch,1,16.13,16.13,54.99,54.99
bvp_top,scan_hop,leaf,1,21.59,21.59,50.75,50.75
