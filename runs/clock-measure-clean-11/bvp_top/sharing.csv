level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9666,100.00,1
bvp_top,func,all,self,966,9.99,0
bvp_top,func,all,leaf,3493,36.14,1
bvp_top,func,all,clock_gate,7,0.07,0
bvp_top,func,all,branch,5200,53.80,0
bvp_top,func,functional,all,1827,100.00,0
bvp_top,func,functional,self,966,52.87,0
bvp_top,func,functional,leaf,484,26.49,0
bvp_top,func,functional,branch,377,20.63,0
bvp_top,func,scan_hop,all,3110,100.00,1
bvp_top,func,scan_hop,leaf,3009,96.75,1
bvp_top,func,scan_hop,clock_gate,7,0.23,0
bvp_top,func,scan_hop,branch,94,3.02,0
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9666,100.00,1
bvp_top,shift,all,self,966,9.99,0
bvp_top,shift,all,leaf,3493,36.14,1
bvp_top,shift,all,clock_gate,7,0.07,0
bvp_top,shift,all,branch,5200,53.80,0
bvp_top,shift,functional,all,1827,100.00,0
bvp_top,shift,functional,self,966,52.87,0
bvp_top,shift,functional,leaf,484,26.49,0
bvp_top,shift,functional,branch,377,20.63,0
bvp_top,shift,scan_hop,all,3110,100.00,1
bvp_top,shift,scan_hop,leaf,3009,96.75,1
bvp_top,shift,scan_hop,clock_gate,7,0.23,0
bvp_top,shift,scan_hop,branch,94,3.02,0
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
