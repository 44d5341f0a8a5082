level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_top,buffer,1721,1517,0
bvp_top,data_in,80,168,168
bvp_top,logic,66,168,1685
bvp_top,scan_in,168,174,174
bvp_top,untimed,0,8,8
bvp_top,all,2035,2035,2035
