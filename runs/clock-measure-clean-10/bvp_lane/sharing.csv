level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,22266,100.00,206
bvp_lane,func,all,self,1609,7.23,4
bvp_lane,func,all,leaf,11038,49.57,1
bvp_lane,func,all,clock_gate,294,1.32,0
bvp_lane,func,all,branch,9325,41.88,201
bvp_lane,func,functional,all,10460,100.00,5
bvp_lane,func,functional,self,1609,15.38,4
bvp_lane,func,functional,leaf,158,1.51,0
bvp_lane,func,functional,branch,8693,83.11,1
bvp_lane,func,scan_hop,all,11356,100.00,11
bvp_lane,func,scan_hop,leaf,10880,95.81,1
bvp_lane,func,scan_hop,clock_gate,294,2.59,0
bvp_lane,func,scan_hop,branch,182,1.60,10
bvp_lane,func,macro,all,450,100.00,190
bvp_lane,func,macro,branch,450,100.00,190
bvp_lane,shift,all,all,22266,100.00,206
bvp_lane,shift,all,self,1609,7.23,4
bvp_lane,shift,all,leaf,11038,49.57,1
bvp_lane,shift,all,clock_gate,294,1.32,0
bvp_lane,shift,all,branch,9325,41.88,201
bvp_lane,shift,functional,all,10460,100.00,5
bvp_lane,shift,functional,self,1609,15.38,4
bvp_lane,shift,functional,leaf,158,1.51,0
bvp_lane,shift,functional,branch,8693,83.11,1
bvp_lane,shift,scan_hop,all,11356,100.00,11
bvp_lane,shift,scan_hop,leaf,10880,95.81,1
bvp_lane,shift,scan_hop,clock_gate,294,2.59,0
bvp_lane,shift,scan_hop,branch,182,1.60,10
bvp_lane,shift,macro,all,450,100.00,190
bvp_lane,shift,macro,branch,450,100.00,190
