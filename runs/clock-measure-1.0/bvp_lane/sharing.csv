level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,18107,100.00,3916
bvp_lane,func,all,self,1499,8.28,0
bvp_lane,func,all,leaf,3085,17.04,1
bvp_lane,func,all,clock_gate,160,0.88,0
bvp_lane,func,all,branch,13363,73.80,3915
bvp_lane,func,functional,all,8366,100.00,31
bvp_lane,func,functional,self,1499,17.92,0
bvp_lane,func,functional,leaf,162,1.94,1
bvp_lane,func,functional,branch,6705,80.15,30
bvp_lane,func,scan_hop,all,9291,100.00,3648
bvp_lane,func,scan_hop,leaf,2923,31.46,0
bvp_lane,func,scan_hop,clock_gate,160,1.72,0
bvp_lane,func,scan_hop,branch,6208,66.82,3648
bvp_lane,func,macro,all,450,100.00,237
bvp_lane,func,macro,branch,450,100.00,237
bvp_lane,shift,all,all,18107,100.00,3916
bvp_lane,shift,all,self,1499,8.28,0
bvp_lane,shift,all,leaf,3085,17.04,1
bvp_lane,shift,all,clock_gate,160,0.88,0
bvp_lane,shift,all,branch,13363,73.80,3915
bvp_lane,shift,functional,all,8366,100.00,31
bvp_lane,shift,functional,self,1499,17.92,0
bvp_lane,shift,functional,leaf,162,1.94,1
bvp_lane,shift,functional,branch,6705,80.15,30
bvp_lane,shift,scan_hop,all,9291,100.00,3648
bvp_lane,shift,scan_hop,leaf,2923,31.46,0
bvp_lane,shift,scan_hop,clock_gate,160,1.72,0
bvp_lane,shift,scan_hop,branch,6208,66.82,3648
bvp_lane,shift,macro,all,450,100.00,237
bvp_lane,shift,macro,branch,450,100.00,237
