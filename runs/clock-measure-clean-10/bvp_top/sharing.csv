level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9666,100.00,1
bvp_top,func,all,self,958,9.91,0
bvp_top,func,all,leaf,3463,35.83,0
bvp_top,func,all,clock_gate,6,0.06,0
bvp_top,func,all,branch,5239,54.20,1
bvp_top,func,functional,all,1827,100.00,0
bvp_top,func,functional,self,958,52.44,0
bvp_top,func,functional,leaf,459,25.12,0
bvp_top,func,functional,branch,410,22.44,0
bvp_top,func,scan_hop,all,3110,100.00,1
bvp_top,func,scan_hop,leaf,3004,96.59,0
bvp_top,func,scan_hop,clock_gate,6,0.19,0
bvp_top,func,scan_hop,branch,100,3.22,1
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9666,100.00,1
bvp_top,shift,all,self,957,9.90,0
bvp_top,shift,all,leaf,3463,35.83,0
bvp_top,shift,all,clock_gate,6,0.06,0
bvp_top,shift,all,branch,5240,54.21,1
bvp_top,shift,functional,all,1827,100.00,0
bvp_top,shift,functional,self,957,52.38,0
bvp_top,shift,functional,leaf,459,25.12,0
bvp_top,shift,functional,branch,411,22.50,0
bvp_top,shift,scan_hop,all,3110,100.00,1
bvp_top,shift,scan_hop,leaf,3004,96.59,0
bvp_top,shift,scan_hop,clock_gate,6,0.19,0
bvp_top,shift,scan_hop,branch,100,3.22,1
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
