level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1023,970,0
bvp_top,data_in,49,62,62
bvp_top,logic,50,86,1056
bvp_top,scan_in,3,6,6
bvp_top,untimed,0,1,1
bvp_top,all,1125,1125,1125
