level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,105,20,150,786,7429,8359,707,483,4,64
bvp_lane,func,fast,all,self,0,0,0,0,0,1499,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,1502,1583,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,1,82,77,0,0,0,0
bvp_lane,func,fast,all,branch,105,20,150,785,5845,5200,707,483,4,64
bvp_lane,func,fast,functional,all,25,19,52,546,2991,3852,465,414,2,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,1499,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,90,72,0,0,0,0
bvp_lane,func,fast,functional,branch,25,19,52,546,2901,2281,465,414,2,0
bvp_lane,func,fast,scan_hop,all,0,1,67,235,4323,4364,231,68,2,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,1412,1511,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,1,82,77,0,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,1,67,234,2829,2776,231,68,2,0
bvp_lane,func,fast,macro,all,80,0,31,5,115,143,11,1,0,64
bvp_lane,func,fast,macro,branch,80,0,31,5,115,143,11,1,0,64
bvp_lane,func,slow,all,all,105,6,142,530,6898,9063,932,350,17,64
bvp_lane,func,slow,all,self,0,0,0,0,0,1476,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,1490,1588,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,func,slow,all,branch,105,6,142,529,5327,5921,932,350,17,64
bvp_lane,func,slow,functional,all,25,1,53,216,2578,4588,630,261,14,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,1476,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,83,72,0,0,0,0
bvp_lane,func,slow,functional,branch,25,1,53,216,2495,3040,630,261,14,0
bvp_lane,func,slow,scan_hop,all,0,5,89,283,4195,4335,292,89,3,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,1407,1516,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,5,89,282,2707,2741,292,89,3,0
bvp_lane,func,slow,macro,all,80,0,0,31,125,140,10,0,0,64
bvp_lane,func,slow,macro,branch,80,0,0,31,125,140,10,0,0,64
bvp_lane,func,typical,all,all,105,14,143,654,7365,8656,733,368,5,64
bvp_lane,func,typical,all,self,0,0,0,0,0,1513,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,1485,1593,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,func,typical,all,branch,105,14,143,653,5799,5472,733,368,5,64
bvp_lane,func,typical,functional,all,25,13,46,398,3000,4094,485,302,3,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,1513,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,85,70,0,0,0,0
bvp_lane,func,typical,functional,branch,25,13,46,398,2915,2511,485,302,3,0
bvp_lane,func,typical,scan_hop,all,0,1,66,256,4240,4414,247,65,2,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,1400,1523,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,1,66,255,2759,2813,247,65,2,0
bvp_lane,func,typical,macro,all,80,0,31,0,125,148,1,1,0,64
bvp_lane,func,typical,macro,branch,80,0,31,0,125,148,1,1,0,64
bvp_lane,shift,fast,all,all,105,20,150,786,7429,8359,707,483,4,64
bvp_lane,shift,fast,all,self,0,0,0,0,0,1499,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,1502,1583,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,1,82,77,0,0,0,0
bvp_lane,shift,fast,all,branch,105,20,150,785,5845,5200,707,483,4,64
bvp_lane,shift,fast,functional,all,25,19,52,546,2991,3852,465,414,2,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,1499,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,90,72,0,0,0,0
bvp_lane,shift,fast,functional,branch,25,19,52,546,2901,2281,465,414,2,0
bvp_lane,shift,fast,scan_hop,all,0,1,67,235,4323,4364,231,68,2,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,1412,1511,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,1,82,77,0,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,1,67,234,2829,2776,231,68,2,0
bvp_lane,shift,fast,macro,all,80,0,31,5,115,143,11,1,0,64
bvp_lane,shift,fast,macro,branch,80,0,31,5,115,143,11,1,0,64
bvp_lane,shift,slow,all,all,105,6,142,530,6898,9063,932,350,17,64
bvp_lane,shift,slow,all,self,0,0,0,0,0,1476,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,1490,1588,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,shift,slow,all,branch,105,6,142,529,5327,5921,932,350,17,64
bvp_lane,shift,slow,functional,all,25,1,53,216,2578,4588,630,261,14,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,1476,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,83,72,0,0,0,0
bvp_lane,shift,slow,functional,branch,25,1,53,216,2495,3040,630,261,14,0
bvp_lane,shift,slow,scan_hop,all,0,5,89,283,4195,4335,292,89,3,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,1407,1516,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,5,89,282,2707,2741,292,89,3,0
bvp_lane,shift,slow,macro,all,80,0,0,31,125,140,10,0,0,64
bvp_lane,shift,slow,macro,branch,80,0,0,31,125,140,10,0,0,64
bvp_lane,shift,typical,all,all,105,14,143,654,7365,8656,733,368,5,64
bvp_lane,shift,typical,all,self,0,0,0,0,0,1513,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,1485,1593,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,shift,typical,all,branch,105,14,143,653,5799,5472,733,368,5,64
bvp_lane,shift,typical,functional,all,25,13,46,398,3000,4094,485,302,3,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,1513,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,85,70,0,0,0,0
bvp_lane,shift,typical,functional,branch,25,13,46,398,2915,2511,485,302,3,0
bvp_lane,shift,typical,scan_hop,all,0,1,66,256,4240,4414,247,65,2,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,1400,1523,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,1,81,78,0,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,1,66,255,2759,2813,247,65,2,0
bvp_lane,shift,typical,macro,all,80,0,31,0,125,148,1,1,0,64
bvp_lane,shift,typical,macro,branch,80,0,31,0,125,148,1,1,0,64
