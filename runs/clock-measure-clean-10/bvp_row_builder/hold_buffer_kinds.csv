level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_row_builder,buffer,1143,82,0
bvp_row_builder,data_in,1179,2113,2168
bvp_row_builder,logic,180,282,309
bvp_row_builder,macro,73,98,98
bvp_row_builder,scan_in,25,25,25
bvp_row_builder,all,2600,2600,2600
