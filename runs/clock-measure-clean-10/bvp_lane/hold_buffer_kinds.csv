level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,341,5,0
bvp_lane,data_in,453,770,773
bvp_lane,logic,30,36,36
bvp_lane,macro,43,56,58
bvp_lane,scan_in,11,11,11
bvp_lane,all,878,878,878
