level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,0,0,1628,3152,3660,4,0,0,0
bvp_top,func,fast,all,self,0,0,0,0,0,969,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1636,1867,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,fast,all,branch,1223,0,0,1628,1512,821,4,0,0,0
bvp_top,func,fast,functional,all,1,0,0,0,494,1333,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,969,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,277,213,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,217,151,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1408,1702,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1359,1654,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,45,45,0,0,0,0
bvp_top,func,fast,macro,all,1222,0,0,1628,1250,625,4,0,0,0
bvp_top,func,fast,macro,branch,1222,0,0,1628,1250,625,4,0,0,0
bvp_top,func,slow,all,all,1223,0,407,1221,2513,4298,3,1,0,0
bvp_top,func,slow,all,self,0,0,0,0,0,965,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1614,1892,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,func,slow,all,branch,1223,0,407,1221,894,1439,3,1,0,0
bvp_top,func,slow,functional,all,1,0,0,0,501,1325,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,965,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,278,215,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,223,145,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1387,1723,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1336,1677,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,46,44,0,0,0,0
bvp_top,func,slow,macro,all,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,func,slow,macro,branch,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,func,typical,all,all,1223,0,0,1628,2515,4296,4,0,0,0
bvp_top,func,typical,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1622,1883,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,func,typical,all,branch,1223,0,0,1628,888,1448,4,0,0,0
bvp_top,func,typical,functional,all,1,0,0,0,500,1326,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,281,211,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,219,152,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1390,1720,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1341,1672,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,44,46,0,0,0,0
bvp_top,func,typical,macro,all,1222,0,0,1628,625,1250,4,0,0,0
bvp_top,func,typical,macro,branch,1222,0,0,1628,625,1250,4,0,0,0
bvp_top,shift,fast,all,all,1223,0,0,1628,3152,3660,4,0,0,0
bvp_top,shift,fast,all,self,0,0,0,0,0,969,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1636,1867,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,fast,all,branch,1223,0,0,1628,1512,821,4,0,0,0
bvp_top,shift,fast,functional,all,1,0,0,0,494,1333,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,969,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,277,213,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,217,151,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1408,1702,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1359,1654,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,45,45,0,0,0,0
bvp_top,shift,fast,macro,all,1222,0,0,1628,1250,625,4,0,0,0
bvp_top,shift,fast,macro,branch,1222,0,0,1628,1250,625,4,0,0,0
bvp_top,shift,slow,all,all,1223,0,407,1221,2513,4298,3,1,0,0
bvp_top,shift,slow,all,self,0,0,0,0,0,965,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1614,1892,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,shift,slow,all,branch,1223,0,407,1221,894,1439,3,1,0,0
bvp_top,shift,slow,functional,all,1,0,0,0,501,1325,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,965,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,278,215,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,223,145,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1387,1723,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1336,1677,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,46,44,0,0,0,0
bvp_top,shift,slow,macro,all,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,shift,slow,macro,branch,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,shift,typical,all,all,1223,0,0,1628,2515,4296,4,0,0,0
bvp_top,shift,typical,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1622,1883,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,shift,typical,all,branch,1223,0,0,1628,888,1448,4,0,0,0
bvp_top,shift,typical,functional,all,1,0,0,0,500,1326,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,281,211,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,219,152,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1390,1720,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1341,1672,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,5,2,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,44,46,0,0,0,0
bvp_top,shift,typical,macro,all,1222,0,0,1628,625,1250,4,0,0,0
bvp_top,shift,typical,macro,branch,1222,0,0,1628,625,1250,4,0,0,0
