level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_row_builder,func,all,all,15888,100.00,482
bvp_row_builder,func,all,self,595,3.74,0
bvp_row_builder,func,all,leaf,9272,58.36,6
bvp_row_builder,func,all,clock_gate,1812,11.40,1
bvp_row_builder,func,all,branch,4209,26.49,475
bvp_row_builder,func,functional,all,5247,100.00,2
bvp_row_builder,func,functional,self,595,11.34,0
bvp_row_builder,func,functional,leaf,440,8.39,0
bvp_row_builder,func,functional,clock_gate,1634,31.14,0
bvp_row_builder,func,functional,branch,2578,49.13,2
bvp_row_builder,func,scan_hop,all,9081,100.00,11
bvp_row_builder,func,scan_hop,leaf,8832,97.26,6
bvp_row_builder,func,scan_hop,clock_gate,178,1.96,1
bvp_row_builder,func,scan_hop,branch,71,0.78,4
bvp_row_builder,func,macro,all,1560,100.00,469
bvp_row_builder,func,macro,branch,1560,100.00,469
bvp_row_builder,shift,all,all,15888,100.00,482
bvp_row_builder,shift,all,self,595,3.74,0
bvp_row_builder,shift,all,leaf,9272,58.36,6
bvp_row_builder,shift,all,clock_gate,1812,11.40,1
bvp_row_builder,shift,all,branch,4209,26.49,475
bvp_row_builder,shift,functional,all,5247,100.00,2
bvp_row_builder,shift,functional,self,595,11.34,0
bvp_row_builder,shift,functional,leaf,440,8.39,0
bvp_row_builder,shift,functional,clock_gate,1634,31.14,0
bvp_row_builder,shift,functional,branch,2578,49.13,2
bvp_row_builder,shift,scan_hop,all,9081,100.00,11
bvp_row_builder,shift,scan_hop,leaf,8832,97.26,6
bvp_row_builder,shift,scan_hop,clock_gate,178,1.96,1
bvp_row_builder,shift,scan_hop,branch,71,0.78,4
bvp_row_builder,shift,macro,all,1560,100.00,469
bvp_row_builder,shift,macro,branch,1560,100.00,469
