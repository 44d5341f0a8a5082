level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9656,100.00,170
bvp_top,func,all,self,961,9.95,0
bvp_top,func,all,leaf,2076,21.50,0
bvp_top,func,all,clock_gate,15,0.16,0
bvp_top,func,all,branch,6604,68.39,170
bvp_top,func,functional,all,1822,100.00,1
bvp_top,func,functional,self,961,52.74,0
bvp_top,func,functional,leaf,423,23.22,0
bvp_top,func,functional,branch,438,24.04,1
bvp_top,func,scan_hop,all,3105,100.00,169
bvp_top,func,scan_hop,leaf,1653,53.24,0
bvp_top,func,scan_hop,clock_gate,15,0.48,0
bvp_top,func,scan_hop,branch,1437,46.28,169
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9656,100.00,170
bvp_top,shift,all,self,961,9.95,0
bvp_top,shift,all,leaf,2076,21.50,0
bvp_top,shift,all,clock_gate,15,0.16,0
bvp_top,shift,all,branch,6604,68.39,170
bvp_top,shift,functional,all,1822,100.00,1
bvp_top,shift,functional,self,961,52.74,0
bvp_top,shift,functional,leaf,423,23.22,0
bvp_top,shift,functional,branch,438,24.04,1
bvp_top,shift,scan_hop,all,3105,100.00,169
bvp_top,shift,scan_hop,leaf,1653,53.24,0
bvp_top,shift,scan_hop,clock_gate,15,0.48,0
bvp_top,shift,scan_hop,branch,1437,46.28,169
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
