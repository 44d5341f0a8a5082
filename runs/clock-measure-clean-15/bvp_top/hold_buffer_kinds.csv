level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1012,952,0
bvp_top,data_in,76,104,104
bvp_top,logic,42,71,1023
bvp_top,scan_in,4,7,7
bvp_top,all,1134,1134,1134
