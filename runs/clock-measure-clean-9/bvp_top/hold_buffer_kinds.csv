level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,905,871,0
bvp_top,data_in,86,103,103
bvp_top,logic,43,56,927
bvp_top,scan_in,3,6,6
bvp_top,untimed,0,1,1
bvp_top,all,1037,1037,1037
