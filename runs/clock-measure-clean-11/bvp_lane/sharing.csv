level,mode,hop,share,pairs,share_pct,hold_buffers_on_paths
bvp_lane,func,all,all,23858,100.00,339
bvp_lane,func,all,self,445,1.87,9
bvp_lane,func,all,leaf,11771,49.34,0
bvp_lane,func,all,clock_gate,327,1.37,1
bvp_lane,func,all,branch,11315,47.43,329
bvp_lane,func,functional,all,11270,100.00,9
bvp_lane,func,functional,self,445,3.95,9
bvp_lane,func,functional,leaf,141,1.25,0
bvp_lane,func,functional,branch,10684,94.80,0
bvp_lane,func,scan_hop,all,12138,100.00,16
bvp_lane,func,scan_hop,leaf,11630,95.81,0
bvp_lane,func,scan_hop,clock_gate,327,2.69,1
bvp_lane,func,scan_hop,branch,181,1.49,15
bvp_lane,func,macro,all,450,100.00,314
bvp_lane,func,macro,branch,450,100.00,314
bvp_lane,shift,all,all,23858,100.00,339
bvp_lane,shift,all,self,448,1.88,9
bvp_lane,shift,all,leaf,11772,49.34,0
bvp_lane,shift,all,clock_gate,327,1.37,1
bvp_lane,shift,all,branch,11311,47.41,329
bvp_lane,shift,functional,all,11270,100.00,9
bvp_lane,shift,functional,self,448,3.98,9
bvp_lane,shift,functional,leaf,142,1.26,0
bvp_lane,shift,functional,branch,10680,94.76,0
bvp_lane,shift,scan_hop,all,12138,100.00,16
bvp_lane,shift,scan_hop,leaf,11630,95.81,0
bvp_lane,shift,scan_hop,clock_gate,327,2.69,1
bvp_lane,shift,scan_hop,branch,181,1.49,15
bvp_lane,shift,macro,all,450,100.00,314
bvp_lane,shift,macro,branch,450,100.00,314
