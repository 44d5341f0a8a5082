level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9666,100.00,2
bvp_top,func,all,self,963,9.96,0
bvp_top,func,all,leaf,3461,35.81,1
bvp_top,func,all,clock_gate,7,0.07,0
bvp_top,func,all,branch,5235,54.16,1
bvp_top,func,functional,all,1827,100.00,0
bvp_top,func,functional,self,963,52.71,0
bvp_top,func,functional,leaf,463,25.34,0
bvp_top,func,functional,branch,401,21.95,0
bvp_top,func,scan_hop,all,3110,100.00,2
bvp_top,func,scan_hop,leaf,2998,96.40,1
bvp_top,func,scan_hop,clock_gate,7,0.23,0
bvp_top,func,scan_hop,branch,105,3.38,1
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9666,100.00,2
bvp_top,shift,all,self,963,9.96,0
bvp_top,shift,all,leaf,3461,35.81,1
bvp_top,shift,all,clock_gate,7,0.07,0
bvp_top,shift,all,branch,5235,54.16,1
bvp_top,shift,functional,all,1827,100.00,0
bvp_top,shift,functional,self,963,52.71,0
bvp_top,shift,functional,leaf,463,25.34,0
bvp_top,shift,functional,branch,401,21.95,0
bvp_top,shift,scan_hop,all,3110,100.00,2
bvp_top,shift,scan_hop,leaf,2998,96.40,1
bvp_top,shift,scan_hop,clock_gate,7,0.23,0
bvp_top,shift,scan_hop,branch,105,3.38,1
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
