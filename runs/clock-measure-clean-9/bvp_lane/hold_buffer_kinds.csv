level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,327,4,0
bvp_lane,data_in,380,660,663
bvp_lane,logic,31,56,56
bvp_lane,macro,39,57,58
bvp_lane,scan_in,8,8,8
bvp_lane,all,785,785,785
