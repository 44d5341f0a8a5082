level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1283,1228,0
bvp_top,data_in,31,35,35
bvp_top,logic,50,97,1325
bvp_top,register_other,1,0,0
bvp_top,scan_in,2,5,5
bvp_top,untimed,0,2,2
bvp_top,all,1367,1367,1367
