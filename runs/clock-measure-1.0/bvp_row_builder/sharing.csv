level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_row_builder,func,all,all,16224,100.00,2972
bvp_row_builder,func,all,self,587,3.62,0
bvp_row_builder,func,all,leaf,5254,32.38,0
bvp_row_builder,func,all,clock_gate,2541,15.66,11
bvp_row_builder,func,all,branch,7842,48.34,2961
bvp_row_builder,func,functional,all,5583,100.00,371
bvp_row_builder,func,functional,self,587,10.51,0
bvp_row_builder,func,functional,leaf,436,7.81,0
bvp_row_builder,func,functional,clock_gate,1641,29.39,0
bvp_row_builder,func,functional,branch,2919,52.28,371
bvp_row_builder,func,scan_hop,all,9081,100.00,2161
bvp_row_builder,func,scan_hop,leaf,4818,53.06,0
bvp_row_builder,func,scan_hop,clock_gate,900,9.91,11
bvp_row_builder,func,scan_hop,branch,3363,37.03,2150
bvp_row_builder,func,macro,all,1560,100.00,440
bvp_row_builder,func,macro,branch,1560,100.00,440
bvp_row_builder,shift,all,all,16224,100.00,2972
bvp_row_builder,shift,all,self,587,3.62,0
bvp_row_builder,shift,all,leaf,5254,32.38,0
bvp_row_builder,shift,all,clock_gate,2541,15.66,11
bvp_row_builder,shift,all,branch,7842,48.34,2961
bvp_row_builder,shift,functional,all,5583,100.00,371
bvp_row_builder,shift,functional,self,587,10.51,0
bvp_row_builder,shift,functional,leaf,436,7.81,0
bvp_row_builder,shift,functional,clock_gate,1641,29.39,0
bvp_row_builder,shift,functional,branch,2919,52.28,371
bvp_row_builder,shift,scan_hop,all,9081,100.00,2161
bvp_row_builder,shift,scan_hop,leaf,4818,53.06,0
bvp_row_builder,shift,scan_hop,clock_gate,900,9.91,11
bvp_row_builder,shift,scan_hop,branch,3363,37.03,2150
bvp_row_builder,shift,macro,all,1560,100.00,440
bvp_row_builder,shift,macro,branch,1560,100.00,440
