level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9656,100.00,0
bvp_top,func,all,self,968,10.02,0
bvp_top,func,all,leaf,3460,35.83,0
bvp_top,func,all,clock_gate,7,0.07,0
bvp_top,func,all,branch,5221,54.07,0
bvp_top,func,functional,all,1822,100.00,0
bvp_top,func,functional,self,968,53.13,0
bvp_top,func,functional,leaf,462,25.36,0
bvp_top,func,functional,branch,392,21.51,0
bvp_top,func,scan_hop,all,3105,100.00,0
bvp_top,func,scan_hop,leaf,2998,96.55,0
bvp_top,func,scan_hop,clock_gate,7,0.23,0
bvp_top,func,scan_hop,branch,100,3.22,0
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9656,100.00,0
bvp_top,shift,all,self,968,10.02,0
bvp_top,shift,all,leaf,3460,35.83,0
bvp_top,shift,all,clock_gate,7,0.07,0
bvp_top,shift,all,branch,5221,54.07,0
bvp_top,shift,functional,all,1822,100.00,0
bvp_top,shift,functional,self,968,53.13,0
bvp_top,shift,functional,leaf,462,25.36,0
bvp_top,shift,functional,branch,392,21.51,0
bvp_top,shift,scan_hop,all,3105,100.00,0
bvp_top,shift,scan_hop,leaf,2998,96.55,0
bvp_top,shift,scan_hop,clock_gate,7,0.23,0
bvp_top,shift,scan_hop,branch,100,3.22,0
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
