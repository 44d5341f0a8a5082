level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_row_builder,func,all,all,18548,100.00,594
bvp_row_builder,func,all,self,585,3.15,0
bvp_row_builder,func,all,leaf,10689,57.63,4
bvp_row_builder,func,all,clock_gate,2055,11.08,3
bvp_row_builder,func,all,branch,5219,28.14,587
bvp_row_builder,func,functional,all,6279,100.00,0
bvp_row_builder,func,functional,self,585,9.32,0
bvp_row_builder,func,functional,leaf,387,6.16,0
bvp_row_builder,func,functional,clock_gate,1733,27.60,0
bvp_row_builder,func,functional,branch,3574,56.92,0
bvp_row_builder,func,scan_hop,all,10709,100.00,19
bvp_row_builder,func,scan_hop,leaf,10302,96.20,4
bvp_row_builder,func,scan_hop,clock_gate,322,3.01,3
bvp_row_builder,func,scan_hop,branch,85,0.79,12
bvp_row_builder,func,macro,all,1560,100.00,575
bvp_row_builder,func,macro,branch,1560,100.00,575
bvp_row_builder,shift,all,all,18548,100.00,594
bvp_row_builder,shift,all,self,585,3.15,0
bvp_row_builder,shift,all,leaf,10689,57.63,4
bvp_row_builder,shift,all,clock_gate,2055,11.08,3
bvp_row_builder,shift,all,branch,5219,28.14,587
bvp_row_builder,shift,functional,all,6279,100.00,0
bvp_row_builder,shift,functional,self,585,9.32,0
bvp_row_builder,shift,functional,leaf,387,6.16,0
bvp_row_builder,shift,functional,clock_gate,1733,27.60,0
bvp_row_builder,shift,functional,branch,3574,56.92,0
bvp_row_builder,shift,scan_hop,all,10709,100.00,19
bvp_row_builder,shift,scan_hop,leaf,10302,96.20,4
bvp_row_builder,shift,scan_hop,clock_gate,322,3.01,3
bvp_row_builder,shift,scan_hop,branch,85,0.79,12
bvp_row_builder,shift,macro,all,1560,100.00,575
bvp_row_builder,shift,macro,branch,1560,100.00,575
