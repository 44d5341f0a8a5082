level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,32,1,0,127,7408,10409,146,0,0,0
bvp_lane,func,fast,all,self,0,0,0,0,0,1516,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,4041,5114,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,0,84,84,2,0,0,0
bvp_lane,func,fast,all,branch,32,1,0,127,3283,3695,144,0,0,0
bvp_lane,func,fast,functional,all,32,1,0,127,3050,5028,144,0,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,1516,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,98,75,0,0,0,0
bvp_lane,func,fast,functional,branch,32,1,0,127,2952,3437,144,0,0,0
bvp_lane,func,fast,scan_hop,all,0,0,0,0,4107,5182,2,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,3943,5039,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,0,84,84,2,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,0,0,80,59,0,0,0,0
bvp_lane,func,fast,macro,all,0,0,0,0,251,199,0,0,0,0
bvp_lane,func,fast,macro,branch,0,0,0,0,251,199,0,0,0,0
bvp_lane,func,slow,all,all,31,0,0,118,6643,9222,1818,283,0,0
bvp_lane,func,slow,all,self,0,0,0,0,0,1459,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,4031,5123,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,4,81,79,6,0,0,0
bvp_lane,func,slow,all,branch,31,0,0,114,2531,2561,1812,283,0,0
bvp_lane,func,slow,functional,all,31,0,0,97,2324,3898,1741,283,0,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,1459,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,97,75,0,0,0,0
bvp_lane,func,slow,functional,branch,31,0,0,97,2227,2364,1741,283,0,0
bvp_lane,func,slow,scan_hop,all,0,0,0,6,4093,5184,8,0,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,3934,5048,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,4,81,79,6,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,0,2,78,57,2,0,0,0
bvp_lane,func,slow,macro,all,0,0,0,15,226,140,69,0,0,0
bvp_lane,func,slow,macro,branch,0,0,0,15,226,140,69,0,0,0
bvp_lane,func,typical,all,all,33,0,0,98,6918,10622,450,2,0,0
bvp_lane,func,typical,all,self,0,0,0,0,0,1492,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,4032,5125,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,1,83,84,2,0,0,0
bvp_lane,func,typical,all,branch,33,0,0,97,2803,3921,448,2,0,0
bvp_lane,func,typical,functional,all,33,0,0,95,2581,5223,448,2,0,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,1492,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,98,77,0,0,0,0
bvp_lane,func,typical,functional,branch,33,0,0,95,2483,3654,448,2,0,0
bvp_lane,func,typical,scan_hop,all,0,0,0,1,4097,5191,2,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,3934,5048,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,1,83,84,2,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,0,0,80,59,0,0,0,0
bvp_lane,func,typical,macro,all,0,0,0,2,240,208,0,0,0,0
bvp_lane,func,typical,macro,branch,0,0,0,2,240,208,0,0,0,0
bvp_lane,shift,fast,all,all,32,1,0,127,7408,10409,146,0,0,0
bvp_lane,shift,fast,all,self,0,0,0,0,0,1516,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,4041,5114,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,0,84,84,2,0,0,0
bvp_lane,shift,fast,all,branch,32,1,0,127,3283,3695,144,0,0,0
bvp_lane,shift,fast,functional,all,32,1,0,127,3050,5028,144,0,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,1516,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,98,75,0,0,0,0
bvp_lane,shift,fast,functional,branch,32,1,0,127,2952,3437,144,0,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,0,0,4107,5182,2,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,3943,5039,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,0,84,84,2,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,0,0,80,59,0,0,0,0
bvp_lane,shift,fast,macro,all,0,0,0,0,251,199,0,0,0,0
bvp_lane,shift,fast,macro,branch,0,0,0,0,251,199,0,0,0,0
bvp_lane,shift,slow,all,all,31,0,0,118,6643,9222,1818,283,0,0
bvp_lane,shift,slow,all,self,0,0,0,0,0,1459,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,4031,5123,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,4,81,79,6,0,0,0
bvp_lane,shift,slow,all,branch,31,0,0,114,2531,2561,1812,283,0,0
bvp_lane,shift,slow,functional,all,31,0,0,97,2324,3898,1741,283,0,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,1459,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,97,75,0,0,0,0
bvp_lane,shift,slow,functional,branch,31,0,0,97,2227,2364,1741,283,0,0
bvp_lane,shift,slow,scan_hop,all,0,0,0,6,4093,5184,8,0,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,3934,5048,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,4,81,79,6,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,0,2,78,57,2,0,0,0
bvp_lane,shift,slow,macro,all,0,0,0,15,226,140,69,0,0,0
bvp_lane,shift,slow,macro,branch,0,0,0,15,226,140,69,0,0,0
bvp_lane,shift,typical,all,all,33,0,0,98,6918,10622,450,2,0,0
bvp_lane,shift,typical,all,self,0,0,0,0,0,1492,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,4032,5125,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,1,83,84,2,0,0,0
bvp_lane,shift,typical,all,branch,33,0,0,97,2803,3921,448,2,0,0
bvp_lane,shift,typical,functional,all,33,0,0,95,2581,5223,448,2,0,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,1492,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,98,77,0,0,0,0
bvp_lane,shift,typical,functional,branch,33,0,0,95,2483,3654,448,2,0,0
bvp_lane,shift,typical,scan_hop,all,0,0,0,1,4097,5191,2,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,3934,5048,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,1,83,84,2,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,0,0,80,59,0,0,0,0
bvp_lane,shift,typical,macro,all,0,0,0,2,240,208,0,0,0,0
bvp_lane,shift,typical,macro,branch,0,0,0,2,240,208,0,0,0,0
