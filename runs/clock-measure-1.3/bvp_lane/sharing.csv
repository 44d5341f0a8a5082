level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,18123,100.00,145
bvp_lane,func,all,self,1516,8.37,0
bvp_lane,func,all,leaf,9155,50.52,0
bvp_lane,func,all,clock_gate,170,0.94,2
bvp_lane,func,all,branch,7282,40.18,143
bvp_lane,func,functional,all,8382,100.00,1
bvp_lane,func,functional,self,1516,18.09,0
bvp_lane,func,functional,leaf,173,2.06,0
bvp_lane,func,functional,branch,6693,79.85,1
bvp_lane,func,scan_hop,all,9291,100.00,11
bvp_lane,func,scan_hop,leaf,8982,96.67,0
bvp_lane,func,scan_hop,clock_gate,170,1.83,2
bvp_lane,func,scan_hop,branch,139,1.50,9
bvp_lane,func,macro,all,450,100.00,133
bvp_lane,func,macro,branch,450,100.00,133
bvp_lane,shift,all,all,18123,100.00,145
bvp_lane,shift,all,self,1516,8.37,0
bvp_lane,shift,all,leaf,9155,50.52,0
bvp_lane,shift,all,clock_gate,170,0.94,2
bvp_lane,shift,all,branch,7282,40.18,143
bvp_lane,shift,functional,all,8382,100.00,1
bvp_lane,shift,functional,self,1516,18.09,0
bvp_lane,shift,functional,leaf,173,2.06,0
bvp_lane,shift,functional,branch,6693,79.85,1
bvp_lane,shift,scan_hop,all,9291,100.00,11
bvp_lane,shift,scan_hop,leaf,8982,96.67,0
bvp_lane,shift,scan_hop,clock_gate,170,1.83,2
bvp_lane,shift,scan_hop,branch,139,1.50,9
bvp_lane,shift,macro,all,450,100.00,133
bvp_lane,shift,macro,branch,450,100.00,133
