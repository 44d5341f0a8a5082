level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,18109,100.00,207
bvp_lane,func,all,self,1452,8.02,0
bvp_lane,func,all,leaf,9180,50.69,4
bvp_lane,func,all,clock_gate,162,0.89,1
bvp_lane,func,all,branch,7315,40.39,202
bvp_lane,func,functional,all,8368,100.00,0
bvp_lane,func,functional,self,1452,17.35,0
bvp_lane,func,functional,leaf,179,2.14,0
bvp_lane,func,functional,branch,6737,80.51,0
bvp_lane,func,scan_hop,all,9291,100.00,21
bvp_lane,func,scan_hop,leaf,9001,96.88,4
bvp_lane,func,scan_hop,clock_gate,162,1.74,1
bvp_lane,func,scan_hop,branch,128,1.38,16
bvp_lane,func,macro,all,450,100.00,186
bvp_lane,func,macro,branch,450,100.00,186
bvp_lane,shift,all,all,18109,100.00,207
bvp_lane,shift,all,self,1452,8.02,0
bvp_lane,shift,all,leaf,9180,50.69,4
bvp_lane,shift,all,clock_gate,162,0.89,1
bvp_lane,shift,all,branch,7315,40.39,202
bvp_lane,shift,functional,all,8368,100.00,0
bvp_lane,shift,functional,self,1452,17.35,0
bvp_lane,shift,functional,leaf,179,2.14,0
bvp_lane,shift,functional,branch,6737,80.51,0
bvp_lane,shift,scan_hop,all,9291,100.00,21
bvp_lane,shift,scan_hop,leaf,9001,96.88,4
bvp_lane,shift,scan_hop,clock_gate,162,1.74,1
bvp_lane,shift,scan_hop,branch,128,1.38,16
bvp_lane,shift,macro,all,450,100.00,186
bvp_lane,shift,macro,branch,450,100.00,186
