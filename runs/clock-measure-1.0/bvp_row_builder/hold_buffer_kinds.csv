level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_row_builder,buffer,4312,1451,0
bvp_row_builder,data_in,2387,4811,5634
bvp_row_builder,logic,268,432,1060
bvp_row_builder,macro,61,67,67
bvp_row_builder,scan_in,1892,2159,2159
bvp_row_builder,all,8920,8920,8920
