level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_row_builder,buffer,2365,245,0
bvp_row_builder,data_in,1804,3739,3983
bvp_row_builder,logic,196,355,356
bvp_row_builder,macro,97,121,121
bvp_row_builder,scan_in,12,14,14
bvp_row_builder,all,4474,4474,4474
