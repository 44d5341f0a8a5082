level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,25494,100.00,121
bvp_lane,func,all,self,620,2.43,5
bvp_lane,func,all,leaf,12608,49.45,0
bvp_lane,func,all,clock_gate,364,1.43,1
bvp_lane,func,all,branch,11902,46.69,115
bvp_lane,func,functional,all,12090,100.00,5
bvp_lane,func,functional,self,620,5.13,5
bvp_lane,func,functional,leaf,182,1.51,0
bvp_lane,func,functional,branch,11288,93.37,0
bvp_lane,func,scan_hop,all,12954,100.00,14
bvp_lane,func,scan_hop,leaf,12426,95.92,0
bvp_lane,func,scan_hop,clock_gate,364,2.81,1
bvp_lane,func,scan_hop,branch,164,1.27,13
bvp_lane,func,macro,all,450,100.00,102
bvp_lane,func,macro,branch,450,100.00,102
bvp_lane,shift,all,all,25494,100.00,121
bvp_lane,shift,all,self,622,2.44,5
bvp_lane,shift,all,leaf,12608,49.45,0
bvp_lane,shift,all,clock_gate,364,1.43,1
bvp_lane,shift,all,branch,11900,46.68,115
bvp_lane,shift,functional,all,12090,100.00,5
bvp_lane,shift,functional,self,622,5.14,5
bvp_lane,shift,functional,leaf,182,1.51,0
bvp_lane,shift,functional,branch,11286,93.35,0
bvp_lane,shift,scan_hop,all,12954,100.00,14
bvp_lane,shift,scan_hop,leaf,12426,95.92,0
bvp_lane,shift,scan_hop,clock_gate,364,2.81,1
bvp_lane,shift,scan_hop,branch,164,1.27,13
bvp_lane,shift,macro,all,450,100.00,102
bvp_lane,shift,macro,branch,450,100.00,102
