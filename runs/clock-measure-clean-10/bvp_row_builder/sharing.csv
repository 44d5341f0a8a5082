level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_row_builder,func,all,all,16299,100.00,525
bvp_row_builder,func,all,self,592,3.63,0
bvp_row_builder,func,all,leaf,9274,56.90,15
bvp_row_builder,func,all,clock_gate,1812,11.12,3
bvp_row_builder,func,all,branch,4621,28.35,507
bvp_row_builder,func,functional,all,5658,100.00,4
bvp_row_builder,func,functional,self,592,10.46,0
bvp_row_builder,func,functional,leaf,442,7.81,0
bvp_row_builder,func,functional,clock_gate,1634,28.88,0
bvp_row_builder,func,functional,branch,2990,52.85,4
bvp_row_builder,func,scan_hop,all,9081,100.00,25
bvp_row_builder,func,scan_hop,leaf,8832,97.26,15
bvp_row_builder,func,scan_hop,clock_gate,178,1.96,3
bvp_row_builder,func,scan_hop,branch,71,0.78,7
bvp_row_builder,func,macro,all,1560,100.00,496
bvp_row_builder,func,macro,branch,1560,100.00,496
bvp_row_builder,shift,all,all,16299,100.00,525
bvp_row_builder,shift,all,self,592,3.63,0
bvp_row_builder,shift,all,leaf,9274,56.90,15
bvp_row_builder,shift,all,clock_gate,1812,11.12,3
bvp_row_builder,shift,all,branch,4621,28.35,507
bvp_row_builder,shift,functional,all,5658,100.00,4
bvp_row_builder,shift,functional,self,592,10.46,0
bvp_row_builder,shift,functional,leaf,442,7.81,0
bvp_row_builder,shift,functional,clock_gate,1634,28.88,0
bvp_row_builder,shift,functional,branch,2990,52.85,4
bvp_row_builder,shift,scan_hop,all,9081,100.00,25
bvp_row_builder,shift,scan_hop,leaf,8832,97.26,15
bvp_row_builder,shift,scan_hop,clock_gate,178,1.96,3
bvp_row_builder,shift,scan_hop,branch,71,0.78,7
bvp_row_builder,shift,macro,all,1560,100.00,496
bvp_row_builder,shift,macro,branch,1560,100.00,496
