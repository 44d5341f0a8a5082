level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,407,407,814,3123,3678,2,1,1,0
bvp_top,func,fast,all,self,0,0,0,0,0,968,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1591,1869,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,fast,all,branch,1223,407,407,814,1528,838,2,1,1,0
bvp_top,func,fast,functional,all,1,0,0,0,459,1362,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,968,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,222,240,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,237,154,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1414,1691,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1369,1629,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,41,59,0,0,0,0
bvp_top,func,fast,macro,all,1222,407,407,814,1250,625,2,1,1,0
bvp_top,func,fast,macro,branch,1222,407,407,814,1250,625,2,1,1,0
bvp_top,func,slow,all,all,2851,0,0,0,2425,4376,0,0,0,4
bvp_top,func,slow,all,self,0,0,0,0,0,969,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1571,1886,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,slow,all,branch,2851,0,0,0,851,1517,0,0,0,4
bvp_top,func,slow,functional,all,1,0,0,0,396,1425,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,969,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,214,245,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,182,211,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1404,1701,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1357,1641,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,44,56,0,0,0,0
bvp_top,func,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,typical,all,all,1223,1628,0,0,3712,3089,0,0,4,0
bvp_top,func,typical,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1568,1892,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,typical,all,branch,1223,1628,0,0,2140,231,0,0,4,0
bvp_top,func,typical,functional,all,1,0,0,0,442,1379,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,218,244,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,224,172,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1395,1710,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1350,1648,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,41,59,0,0,0,0
bvp_top,func,typical,macro,all,1222,1628,0,0,1875,0,0,0,4,0
bvp_top,func,typical,macro,branch,1222,1628,0,0,1875,0,0,0,4,0
bvp_top,shift,fast,all,all,1223,407,407,814,3123,3678,2,1,1,0
bvp_top,shift,fast,all,self,0,0,0,0,0,968,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1591,1869,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,fast,all,branch,1223,407,407,814,1528,838,2,1,1,0
bvp_top,shift,fast,functional,all,1,0,0,0,459,1362,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,968,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,222,240,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,237,154,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1414,1691,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1369,1629,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,41,59,0,0,0,0
bvp_top,shift,fast,macro,all,1222,407,407,814,1250,625,2,1,1,0
bvp_top,shift,fast,macro,branch,1222,407,407,814,1250,625,2,1,1,0
bvp_top,shift,slow,all,all,2851,0,0,0,2425,4376,0,0,0,4
bvp_top,shift,slow,all,self,0,0,0,0,0,969,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1571,1886,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,slow,all,branch,2851,0,0,0,851,1517,0,0,0,4
bvp_top,shift,slow,functional,all,1,0,0,0,396,1425,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,969,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,214,245,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,182,211,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1404,1701,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1357,1641,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,44,56,0,0,0,0
bvp_top,shift,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,typical,all,all,1223,1628,0,0,3712,3089,0,0,4,0
bvp_top,shift,typical,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1568,1892,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,typical,all,branch,1223,1628,0,0,2140,231,0,0,4,0
bvp_top,shift,typical,functional,all,1,0,0,0,442,1379,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,218,244,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,224,172,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1395,1710,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1350,1648,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,4,3,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,41,59,0,0,0,0
bvp_top,shift,typical,macro,all,1222,1628,0,0,1875,0,0,0,4,0
bvp_top,shift,typical,macro,branch,1222,1628,0,0,1875,0,0,0,4,0
