level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,475,7,0
bvp_lane,data_in,503,935,942
bvp_lane,logic,8,13,13
bvp_lane,macro,78,109,109
bvp_lane,scan_in,11,11,11
bvp_lane,all,1075,1075,1075
