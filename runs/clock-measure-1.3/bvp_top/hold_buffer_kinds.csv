level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1075,1015,0
bvp_top,data_in,36,50,50
bvp_top,logic,60,97,1112
bvp_top,scan_in,5,10,10
bvp_top,untimed,0,4,4
bvp_top,all,1176,1176,1176
