level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1176,1095,0
bvp_top,data_in,52,73,73
bvp_top,logic,59,111,1206
bvp_top,scan_in,3,10,10
bvp_top,untimed,0,1,1
bvp_top,all,1290,1290,1290
