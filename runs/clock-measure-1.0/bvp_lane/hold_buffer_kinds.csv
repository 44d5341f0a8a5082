level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,1986,9,0
bvp_lane,data_in,715,2076,2082
bvp_lane,logic,57,71,71
bvp_lane,macro,28,60,63
bvp_lane,scan_in,3078,3648,3648
bvp_lane,all,5864,5864,5864
