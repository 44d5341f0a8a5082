level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9667,100.00,1
bvp_top,func,all,self,969,10.02,0
bvp_top,func,all,leaf,3503,36.24,0
bvp_top,func,all,clock_gate,7,0.07,0
bvp_top,func,all,branch,5188,53.67,1
bvp_top,func,functional,all,1828,100.00,0
bvp_top,func,functional,self,969,53.01,0
bvp_top,func,functional,leaf,490,26.81,0
bvp_top,func,functional,branch,369,20.19,0
bvp_top,func,scan_hop,all,3110,100.00,1
bvp_top,func,scan_hop,leaf,3013,96.88,0
bvp_top,func,scan_hop,clock_gate,7,0.23,0
bvp_top,func,scan_hop,branch,90,2.89,1
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9667,100.00,1
bvp_top,shift,all,self,969,10.02,0
bvp_top,shift,all,leaf,3503,36.24,0
bvp_top,shift,all,clock_gate,7,0.07,0
bvp_top,shift,all,branch,5188,53.67,1
bvp_top,shift,functional,all,1828,100.00,0
bvp_top,shift,functional,self,969,53.01,0
bvp_top,shift,functional,leaf,490,26.81,0
bvp_top,shift,functional,branch,369,20.19,0
bvp_top,shift,scan_hop,all,3110,100.00,1
bvp_top,shift,scan_hop,leaf,3013,96.88,0
bvp_top,shift,scan_hop,clock_gate,7,0.23,0
bvp_top,shift,scan_hop,branch,90,2.89,1
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
