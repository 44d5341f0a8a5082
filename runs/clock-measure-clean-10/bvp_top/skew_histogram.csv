level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,407,1221,625,2516,3670,0,3,1,0
bvp_top,func,fast,all,self,0,0,0,0,0,958,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1587,1876,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,func,fast,all,branch,1223,407,1221,625,927,832,0,3,1,0
bvp_top,func,fast,functional,all,1,0,0,0,490,1336,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,958,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,237,222,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,253,156,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1401,1709,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1350,1654,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,49,51,0,0,0,0
bvp_top,func,fast,macro,all,1222,407,1221,625,625,625,0,3,1,0
bvp_top,func,fast,macro,branch,1222,407,1221,625,625,625,0,3,1,0
bvp_top,func,slow,all,all,2851,0,0,0,3042,3769,0,0,0,4
bvp_top,func,slow,all,self,0,0,0,0,0,958,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1579,1884,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,1,5,0,0,0,0
bvp_top,func,slow,all,branch,2851,0,0,0,1462,922,0,0,0,4
bvp_top,func,slow,functional,all,1,0,0,0,393,1433,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,958,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,237,222,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,156,253,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1399,1711,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1342,1662,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,1,5,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,56,44,0,0,0,0
bvp_top,func,slow,macro,all,2850,0,0,0,1250,625,0,0,0,4
bvp_top,func,slow,macro,branch,2850,0,0,0,1250,625,0,0,0,4
bvp_top,func,typical,all,all,1630,407,814,625,2497,3689,0,2,1,1
bvp_top,func,typical,all,self,0,0,0,0,0,955,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1589,1873,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,func,typical,all,branch,1630,407,814,625,906,857,0,2,1,1
bvp_top,func,typical,functional,all,1,0,0,0,467,1359,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,955,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,239,219,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,228,185,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1405,1705,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1350,1654,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,53,47,0,0,0,0
bvp_top,func,typical,macro,all,1629,407,814,625,625,625,0,2,1,1
bvp_top,func,typical,macro,branch,1629,407,814,625,625,625,0,2,1,1
bvp_top,shift,fast,all,all,1223,407,1221,625,2516,3670,0,3,1,0
bvp_top,shift,fast,all,self,0,0,0,0,0,957,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1587,1876,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,shift,fast,all,branch,1223,407,1221,625,927,833,0,3,1,0
bvp_top,shift,fast,functional,all,1,0,0,0,490,1336,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,957,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,237,222,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,253,157,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1401,1709,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1350,1654,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,49,51,0,0,0,0
bvp_top,shift,fast,macro,all,1222,407,1221,625,625,625,0,3,1,0
bvp_top,shift,fast,macro,branch,1222,407,1221,625,625,625,0,3,1,0
bvp_top,shift,slow,all,all,2851,0,0,0,3042,3769,0,0,0,4
bvp_top,shift,slow,all,self,0,0,0,0,0,958,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1579,1884,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,1,5,0,0,0,0
bvp_top,shift,slow,all,branch,2851,0,0,0,1462,922,0,0,0,4
bvp_top,shift,slow,functional,all,1,0,0,0,393,1433,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,958,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,237,222,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,156,253,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1399,1711,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1342,1662,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,1,5,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,56,44,0,0,0,0
bvp_top,shift,slow,macro,all,2850,0,0,0,1250,625,0,0,0,4
bvp_top,shift,slow,macro,branch,2850,0,0,0,1250,625,0,0,0,4
bvp_top,shift,typical,all,all,1630,407,814,625,2497,3689,0,2,1,1
bvp_top,shift,typical,all,self,0,0,0,0,0,955,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1589,1873,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,shift,typical,all,branch,1630,407,814,625,906,857,0,2,1,1
bvp_top,shift,typical,functional,all,1,0,0,0,467,1359,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,955,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,239,219,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,228,185,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1405,1705,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1350,1654,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,2,4,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,53,47,0,0,0,0
bvp_top,shift,typical,macro,all,1629,407,814,625,625,625,0,2,1,1
bvp_top,shift,typical,macro,branch,1629,407,814,625,625,625,0,2,1,1
