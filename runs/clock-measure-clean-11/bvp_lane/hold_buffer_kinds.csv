level,kind,immediate_load,hold_chain_end,final_endpoint
bvp_lane,buffer,426,10,0
bvp_lane,data_in,386,721,730
bvp_lane,logic,41,57,57
bvp_lane,macro,79,144,145
bvp_lane,scan_in,16,16,16
bvp_lane,all,948,948,948
