level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_row_builder,buffer,1317,399,0
bvp_row_builder,data_in,1342,2140,2190
bvp_row_builder,logic,233,291,640
bvp_row_builder,macro,187,249,249
bvp_row_builder,scan_in,19,19,19
bvp_row_builder,all,3098,3098,3098
