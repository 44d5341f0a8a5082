level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,352,2,0
bvp_lane,data_in,409,741,743
bvp_lane,logic,24,30,30
bvp_lane,macro,33,44,44
bvp_lane,scan_in,13,14,14
bvp_lane,all,831,831,831
