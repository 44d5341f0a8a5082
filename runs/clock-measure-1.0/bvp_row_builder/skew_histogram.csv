level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_row_builder,func,fast,all,all,11,34,150,500,6874,8170,357,128,0,0
bvp_row_builder,func,fast,all,self,0,0,0,0,0,587,0,0,0,0
bvp_row_builder,func,fast,all,leaf,0,0,0,0,2483,2771,0,0,0,0
bvp_row_builder,func,fast,all,clock_gate,0,0,0,1,1125,1415,0,0,0,0
bvp_row_builder,func,fast,all,branch,11,34,150,499,3266,3397,357,128,0,0
bvp_row_builder,func,fast,functional,all,11,0,2,130,2007,3195,238,0,0,0
bvp_row_builder,func,fast,functional,self,0,0,0,0,0,587,0,0,0,0
bvp_row_builder,func,fast,functional,leaf,0,0,0,0,242,194,0,0,0,0
bvp_row_builder,func,fast,functional,clock_gate,0,0,0,1,674,966,0,0,0,0
bvp_row_builder,func,fast,functional,branch,11,0,2,129,1091,1448,238,0,0,0
bvp_row_builder,func,fast,scan_hop,all,0,0,15,106,4242,4601,96,21,0,0
bvp_row_builder,func,fast,scan_hop,leaf,0,0,0,0,2241,2577,0,0,0,0
bvp_row_builder,func,fast,scan_hop,clock_gate,0,0,0,0,451,449,0,0,0,0
bvp_row_builder,func,fast,scan_hop,branch,0,0,15,106,1550,1575,96,21,0,0
bvp_row_builder,func,fast,macro,all,0,34,133,264,625,374,23,107,0,0
bvp_row_builder,func,fast,macro,branch,0,34,133,264,625,374,23,107,0,0
bvp_row_builder,func,slow,all,all,149,0,95,526,7189,7501,607,34,1,110
bvp_row_builder,func,slow,all,self,0,0,0,0,0,589,0,0,0,0
bvp_row_builder,func,slow,all,leaf,0,0,0,0,2457,2796,0,0,0,0
bvp_row_builder,func,slow,all,clock_gate,0,0,0,2,1203,1339,0,0,0,0
bvp_row_builder,func,slow,all,branch,149,0,95,524,3529,2777,607,34,1,110
bvp_row_builder,func,slow,functional,all,11,0,5,175,2501,2585,281,13,0,0
bvp_row_builder,func,slow,functional,self,0,0,0,0,0,589,0,0,0,0
bvp_row_builder,func,slow,functional,leaf,0,0,0,0,241,194,0,0,0,0
bvp_row_builder,func,slow,functional,clock_gate,0,0,0,1,746,897,0,0,0,0
bvp_row_builder,func,slow,functional,branch,11,0,5,174,1514,905,281,13,0,0
bvp_row_builder,func,slow,scan_hop,all,0,0,22,159,4169,4541,168,21,1,0
bvp_row_builder,func,slow,scan_hop,leaf,0,0,0,0,2216,2602,0,0,0,0
bvp_row_builder,func,slow,scan_hop,clock_gate,0,0,0,1,457,442,0,0,0,0
bvp_row_builder,func,slow,scan_hop,branch,0,0,22,158,1496,1497,168,21,1,0
bvp_row_builder,func,slow,macro,all,138,0,68,192,519,375,158,0,0,110
bvp_row_builder,func,slow,macro,branch,138,0,68,192,519,375,158,0,0,110
bvp_row_builder,func,typical,all,all,63,86,63,484,6982,8045,382,24,108,0
bvp_row_builder,func,typical,all,self,0,0,0,0,0,586,0,0,0,0
bvp_row_builder,func,typical,all,leaf,0,0,0,0,2450,2804,0,0,0,0
bvp_row_builder,func,typical,all,clock_gate,0,0,0,1,1161,1380,0,0,0,0
bvp_row_builder,func,typical,all,branch,63,86,63,483,3371,3275,382,24,108,0
bvp_row_builder,func,typical,functional,all,11,0,2,136,2231,2956,260,0,0,0
bvp_row_builder,func,typical,functional,self,0,0,0,0,0,586,0,0,0,0
bvp_row_builder,func,typical,functional,leaf,0,0,0,0,241,195,0,0,0,0
bvp_row_builder,func,typical,functional,clock_gate,0,0,0,1,702,939,0,0,0,0
bvp_row_builder,func,typical,functional,branch,11,0,2,135,1288,1236,260,0,0,0
bvp_row_builder,func,typical,scan_hop,all,0,0,20,113,4191,4633,102,22,0,0
bvp_row_builder,func,typical,scan_hop,leaf,0,0,0,0,2209,2609,0,0,0,0
bvp_row_builder,func,typical,scan_hop,clock_gate,0,0,0,0,459,441,0,0,0,0
bvp_row_builder,func,typical,scan_hop,branch,0,0,20,113,1523,1583,102,22,0,0
bvp_row_builder,func,typical,macro,all,52,86,41,235,560,456,20,2,108,0
bvp_row_builder,func,typical,macro,branch,52,86,41,235,560,456,20,2,108,0
bvp_row_builder,shift,fast,all,all,11,34,150,500,6874,8170,357,128,0,0
bvp_row_builder,shift,fast,all,self,0,0,0,0,0,587,0,0,0,0
bvp_row_builder,shift,fast,all,leaf,0,0,0,0,2483,2771,0,0,0,0
bvp_row_builder,shift,fast,all,clock_gate,0,0,0,1,1125,1415,0,0,0,0
bvp_row_builder,shift,fast,all,branch,11,34,150,499,3266,3397,357,128,0,0
bvp_row_builder,shift,fast,functional,all,11,0,2,130,2007,3195,238,0,0,0
bvp_row_builder,shift,fast,functional,self,0,0,0,0,0,587,0,0,0,0
bvp_row_builder,shift,fast,functional,leaf,0,0,0,0,242,194,0,0,0,0
bvp_row_builder,shift,fast,functional,clock_gate,0,0,0,1,674,966,0,0,0,0
bvp_row_builder,shift,fast,functional,branch,11,0,2,129,1091,1448,238,0,0,0
bvp_row_builder,shift,fast,scan_hop,all,0,0,15,106,4242,4601,96,21,0,0
bvp_row_builder,shift,fast,scan_hop,leaf,0,0,0,0,2241,2577,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,clock_gate,0,0,0,0,451,449,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,branch,0,0,15,106,1550,1575,96,21,0,0
bvp_row_builder,shift,fast,macro,all,0,34,133,264,625,374,23,107,0,0
bvp_row_builder,shift,fast,macro,branch,0,34,133,264,625,374,23,107,0,0
bvp_row_builder,shift,slow,all,all,149,0,95,526,7189,7501,607,34,1,110
bvp_row_builder,shift,slow,all,self,0,0,0,0,0,589,0,0,0,0
bvp_row_builder,shift,slow,all,leaf,0,0,0,0,2457,2796,0,0,0,0
bvp_row_builder,shift,slow,all,clock_gate,0,0,0,2,1203,1339,0,0,0,0
bvp_row_builder,shift,slow,all,branch,149,0,95,524,3529,2777,607,34,1,110
bvp_row_builder,shift,slow,functional,all,11,0,5,175,2501,2585,281,13,0,0
bvp_row_builder,shift,slow,functional,self,0,0,0,0,0,589,0,0,0,0
bvp_row_builder,shift,slow,functional,leaf,0,0,0,0,241,194,0,0,0,0
bvp_row_builder,shift,slow,functional,clock_gate,0,0,0,1,746,897,0,0,0,0
bvp_row_builder,shift,slow,functional,branch,11,0,5,174,1514,905,281,13,0,0
bvp_row_builder,shift,slow,scan_hop,all,0,0,22,159,4169,4541,168,21,1,0
bvp_row_builder,shift,slow,scan_hop,leaf,0,0,0,0,2216,2602,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,clock_gate,0,0,0,1,457,442,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,branch,0,0,22,158,1496,1497,168,21,1,0
bvp_row_builder,shift,slow,macro,all,138,0,68,192,519,375,158,0,0,110
bvp_row_builder,shift,slow,macro,branch,138,0,68,192,519,375,158,0,0,110
bvp_row_builder,shift,typical,all,all,63,86,63,484,6982,8045,382,24,108,0
bvp_row_builder,shift,typical,all,self,0,0,0,0,0,586,0,0,0,0
bvp_row_builder,shift,typical,all,leaf,0,0,0,0,2449,2804,0,0,0,0
bvp_row_builder,shift,typical,all,clock_gate,0,0,0,1,1162,1380,0,0,0,0
bvp_row_builder,shift,typical,all,branch,63,86,63,483,3371,3275,382,24,108,0
bvp_row_builder,shift,typical,functional,all,11,0,2,136,2231,2956,260,0,0,0
bvp_row_builder,shift,typical,functional,self,0,0,0,0,0,586,0,0,0,0
bvp_row_builder,shift,typical,functional,leaf,0,0,0,0,240,195,0,0,0,0
bvp_row_builder,shift,typical,functional,clock_gate,0,0,0,1,703,939,0,0,0,0
bvp_row_builder,shift,typical,functional,branch,11,0,2,135,1288,1236,260,0,0,0
bvp_row_builder,shift,typical,scan_hop,all,0,0,20,113,4191,4633,102,22,0,0
bvp_row_builder,shift,typical,scan_hop,leaf,0,0,0,0,2209,2609,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,clock_gate,0,0,0,0,459,441,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,branch,0,0,20,113,1523,1583,102,22,0,0
bvp_row_builder,shift,typical,macro,all,52,86,41,235,560,456,20,2,108,0
bvp_row_builder,shift,typical,macro,branch,52,86,41,235,560,456,20,2,108,0
