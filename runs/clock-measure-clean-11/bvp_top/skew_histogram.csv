level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,0,1628,0,3234,3577,0,4,0,0
bvp_top,func,fast,all,self,0,0,0,0,0,966,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1666,1827,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,fast,all,branch,1223,0,1628,0,1566,779,0,4,0,0
bvp_top,func,fast,functional,all,1,0,0,0,536,1290,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,966,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,269,215,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,267,109,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1448,1662,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1397,1612,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,49,45,0,0,0,0
bvp_top,func,fast,macro,all,1222,0,1628,0,1250,625,0,4,0,0
bvp_top,func,fast,macro,branch,1222,0,1628,0,1250,625,0,4,0,0
bvp_top,func,slow,all,all,2851,0,0,0,3211,3600,0,0,0,4
bvp_top,func,slow,all,self,0,0,0,0,0,974,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1658,1834,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,slow,all,branch,2851,0,0,0,1551,787,0,0,0,4
bvp_top,func,slow,functional,all,1,0,0,0,516,1310,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,974,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,267,216,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,249,120,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1445,1665,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1391,1618,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,52,42,0,0,0,0
bvp_top,func,slow,macro,all,2850,0,0,0,1250,625,0,0,0,4
bvp_top,func,slow,macro,branch,2850,0,0,0,1250,625,0,0,0,4
bvp_top,func,typical,all,all,1223,1628,0,0,3202,3609,0,0,4,0
bvp_top,func,typical,all,self,0,0,0,0,0,967,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1654,1839,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,typical,all,branch,1223,1628,0,0,1546,798,0,0,4,0
bvp_top,func,typical,functional,all,1,0,0,0,517,1309,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,967,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,268,216,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,249,126,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1435,1675,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1386,1623,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,47,47,0,0,0,0
bvp_top,func,typical,macro,all,1222,1628,0,0,1250,625,0,0,4,0
bvp_top,func,typical,macro,branch,1222,1628,0,0,1250,625,0,0,4,0
bvp_top,shift,fast,all,all,1223,0,1628,0,3234,3577,0,4,0,0
bvp_top,shift,fast,all,self,0,0,0,0,0,966,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1666,1827,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,fast,all,branch,1223,0,1628,0,1566,779,0,4,0,0
bvp_top,shift,fast,functional,all,1,0,0,0,536,1290,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,966,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,269,215,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,267,109,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1448,1662,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1397,1612,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,49,45,0,0,0,0
bvp_top,shift,fast,macro,all,1222,0,1628,0,1250,625,0,4,0,0
bvp_top,shift,fast,macro,branch,1222,0,1628,0,1250,625,0,4,0,0
bvp_top,shift,slow,all,all,2851,0,0,0,3211,3600,0,0,0,4
bvp_top,shift,slow,all,self,0,0,0,0,0,974,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1658,1834,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,slow,all,branch,2851,0,0,0,1551,787,0,0,0,4
bvp_top,shift,slow,functional,all,1,0,0,0,516,1310,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,974,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,267,216,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,249,120,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1445,1665,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1391,1618,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,52,42,0,0,0,0
bvp_top,shift,slow,macro,all,2850,0,0,0,1250,625,0,0,0,4
bvp_top,shift,slow,macro,branch,2850,0,0,0,1250,625,0,0,0,4
bvp_top,shift,typical,all,all,1223,1628,0,0,3202,3609,0,0,4,0
bvp_top,shift,typical,all,self,0,0,0,0,0,967,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1654,1839,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,typical,all,branch,1223,1628,0,0,1546,798,0,0,4,0
bvp_top,shift,typical,functional,all,1,0,0,0,517,1309,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,967,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,268,216,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,249,126,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1435,1675,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1386,1623,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,47,47,0,0,0,0
bvp_top,shift,typical,macro,all,1222,1628,0,0,1250,625,0,0,4,0
bvp_top,shift,typical,macro,branch,1222,1628,0,0,1250,625,0,0,4,0
