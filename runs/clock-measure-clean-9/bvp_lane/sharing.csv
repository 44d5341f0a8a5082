level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,20598,100.00,278
bvp_lane,func,all,self,1462,7.10,1
bvp_lane,func,all,leaf,10199,49.51,0
bvp_lane,func,all,clock_gate,293,1.42,1
bvp_lane,func,all,branch,8644,41.97,276
bvp_lane,func,functional,all,9624,100.00,1
bvp_lane,func,functional,self,1462,15.19,1
bvp_lane,func,functional,leaf,146,1.52,0
bvp_lane,func,functional,branch,8016,83.29,0
bvp_lane,func,scan_hop,all,10524,100.00,8
bvp_lane,func,scan_hop,leaf,10053,95.52,0
bvp_lane,func,scan_hop,clock_gate,293,2.78,1
bvp_lane,func,scan_hop,branch,178,1.69,7
bvp_lane,func,macro,all,450,100.00,269
bvp_lane,func,macro,branch,450,100.00,269
bvp_lane,shift,all,all,20598,100.00,278
bvp_lane,shift,all,self,1462,7.10,1
bvp_lane,shift,all,leaf,10199,49.51,0
bvp_lane,shift,all,clock_gate,293,1.42,1
bvp_lane,shift,all,branch,8644,41.97,276
bvp_lane,shift,functional,all,9624,100.00,1
bvp_lane,shift,functional,self,1462,15.19,1
bvp_lane,shift,functional,leaf,146,1.52,0
bvp_lane,shift,functional,branch,8016,83.29,0
bvp_lane,shift,scan_hop,all,10524,100.00,8
bvp_lane,shift,scan_hop,leaf,10053,95.52,0
bvp_lane,shift,scan_hop,clock_gate,293,2.78,1
bvp_lane,shift,scan_hop,branch,178,1.69,7
bvp_lane,shift,macro,all,450,100.00,269
bvp_lane,shift,macro,branch,450,100.00,269
