level,hop,share,buffers,ff_slack_min_ps,ff_slack_p50_ps,ss_slack_min_ps,ss_slack_p50_ps
bvp_row_builder,functional,branch,2,18.58,18.62,40.14,42.20
bvp_row_builder,functional,port,4178,3.17,11.36,26.16,69.10
bvp_row_builder,macro,branch,283,10.17,20.62,90.09,109.72
bvp_row_builder,scan_hop,branch,4,16.45,18.29,51.88,56.89
bvp_row_builder,scan_hop,clock_gate,1,17.65,17.65,50.46,50.46
bvp_row_builder,scan_hop,leaf,6,20.07,20.92,48.23,48.99
