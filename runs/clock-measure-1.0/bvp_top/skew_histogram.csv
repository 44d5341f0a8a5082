level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,0,814,814,3764,3037,2,2,0,0
bvp_top,func,fast,all,self,0,0,0,0,0,961,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1039,1037,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,func,fast,all,branch,1223,0,814,814,2716,1033,2,2,0,0
bvp_top,func,fast,functional,all,1,0,0,0,330,1491,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,961,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,216,207,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,114,323,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1559,1546,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,823,830,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,727,710,0,0,0,0
bvp_top,func,fast,macro,all,1222,0,814,814,1875,0,2,2,0,0
bvp_top,func,fast,macro,branch,1222,0,814,814,1875,0,2,2,0,0
bvp_top,func,slow,all,all,2851,0,0,0,2565,4236,0,0,0,4
bvp_top,func,slow,all,self,0,0,0,0,0,946,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1031,1045,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,8,7,0,0,0,0
bvp_top,func,slow,all,branch,2851,0,0,0,1526,2238,0,0,0,4
bvp_top,func,slow,functional,all,1,0,0,0,390,1431,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,946,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,218,205,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,172,280,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1550,1555,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,813,840,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,8,7,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,729,708,0,0,0,0
bvp_top,func,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,typical,all,all,1223,1221,407,0,2508,4293,0,1,3,0
bvp_top,func,typical,all,self,0,0,0,0,0,962,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1034,1041,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,func,typical,all,branch,1223,1221,407,0,1465,2284,0,1,3,0
bvp_top,func,typical,functional,all,1,0,0,0,338,1483,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,962,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,221,201,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,117,320,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1545,1560,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,813,840,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,723,714,0,0,0,0
bvp_top,func,typical,macro,all,1222,1221,407,0,625,1250,0,1,3,0
bvp_top,func,typical,macro,branch,1222,1221,407,0,625,1250,0,1,3,0
bvp_top,shift,fast,all,all,1223,0,814,814,3764,3037,2,2,0,0
bvp_top,shift,fast,all,self,0,0,0,0,0,961,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1039,1037,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,shift,fast,all,branch,1223,0,814,814,2716,1033,2,2,0,0
bvp_top,shift,fast,functional,all,1,0,0,0,330,1491,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,961,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,216,207,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,114,323,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1559,1546,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,823,830,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,727,710,0,0,0,0
bvp_top,shift,fast,macro,all,1222,0,814,814,1875,0,2,2,0,0
bvp_top,shift,fast,macro,branch,1222,0,814,814,1875,0,2,2,0,0
bvp_top,shift,slow,all,all,2851,0,0,0,2565,4236,0,0,0,4
bvp_top,shift,slow,all,self,0,0,0,0,0,946,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1031,1045,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,8,7,0,0,0,0
bvp_top,shift,slow,all,branch,2851,0,0,0,1526,2238,0,0,0,4
bvp_top,shift,slow,functional,all,1,0,0,0,390,1431,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,946,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,218,205,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,172,280,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1550,1555,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,813,840,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,8,7,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,729,708,0,0,0,0
bvp_top,shift,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,typical,all,all,1223,1221,407,0,2508,4293,0,1,3,0
bvp_top,shift,typical,all,self,0,0,0,0,0,962,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1034,1041,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,shift,typical,all,branch,1223,1221,407,0,1465,2284,0,1,3,0
bvp_top,shift,typical,functional,all,1,0,0,0,338,1483,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,962,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,221,201,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,117,320,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1545,1560,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,813,840,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,9,6,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,723,714,0,0,0,0
bvp_top,shift,typical,macro,all,1222,1221,407,0,625,1250,0,1,3,0
bvp_top,shift,typical,macro,branch,1222,1221,407,0,625,1250,0,1,3,0
