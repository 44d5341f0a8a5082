level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_top,func,all,all,9656,100.00,3
bvp_top,func,all,self,983,10.18,0
bvp_top,func,all,leaf,3441,35.64,0
bvp_top,func,all,clock_gate,7,0.07,0
bvp_top,func,all,branch,5225,54.11,3
bvp_top,func,functional,all,1822,100.00,0
bvp_top,func,functional,self,983,53.95,0
bvp_top,func,functional,leaf,447,24.53,0
bvp_top,func,functional,branch,392,21.51,0
bvp_top,func,scan_hop,all,3105,100.00,3
bvp_top,func,scan_hop,leaf,2994,96.43,0
bvp_top,func,scan_hop,clock_gate,7,0.23,0
bvp_top,func,scan_hop,branch,104,3.35,3
bvp_top,func,macro,all,4729,100.00,0
bvp_top,func,macro,branch,4729,100.00,0
bvp_top,shift,all,all,9656,100.00,3
bvp_top,shift,all,self,983,10.18,0
bvp_top,shift,all,leaf,3441,35.64,0
bvp_top,shift,all,clock_gate,7,0.07,0
bvp_top,shift,all,branch,5225,54.11,3
bvp_top,shift,functional,all,1822,100.00,0
bvp_top,shift,functional,self,983,53.95,0
bvp_top,shift,functional,leaf,447,24.53,0
bvp_top,shift,functional,branch,392,21.51,0
bvp_top,shift,scan_hop,all,3105,100.00,3
bvp_top,shift,scan_hop,leaf,2994,96.43,0
bvp_top,shift,scan_hop,clock_gate,7,0.23,0
bvp_top,shift,scan_hop,branch,104,3.35,3
bvp_top,shift,macro,all,4729,100.00,0
bvp_top,shift,macro,branch,4729,100.00,0
