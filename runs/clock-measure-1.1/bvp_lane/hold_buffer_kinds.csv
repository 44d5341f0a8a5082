level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,1026,32,0
bvp_lane,data_in,596,1576,1607
bvp_lane,logic,28,33,33
bvp_lane,macro,53,62,63
bvp_lane,scan_in,21,21,21
bvp_lane,all,1724,1724,1724
