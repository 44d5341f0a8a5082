level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,407,1221,0,3146,3655,0,3,1,0
bvp_top,func,fast,all,self,0,0,0,0,0,983,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1591,1850,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,fast,all,branch,1223,407,1221,0,1553,817,0,3,1,0
bvp_top,func,fast,functional,all,1,0,0,0,462,1359,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,983,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,205,242,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,257,134,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1434,1671,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1386,1608,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,46,58,0,0,0,0
bvp_top,func,fast,macro,all,1222,407,1221,0,1250,625,0,3,1,0
bvp_top,func,fast,macro,branch,1222,407,1221,0,1250,625,0,3,1,0
bvp_top,func,slow,all,all,2851,0,0,0,2378,4314,109,0,0,4
bvp_top,func,slow,all,self,0,0,0,0,0,967,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1583,1857,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,1,6,0,0,0,0
bvp_top,func,slow,all,branch,2851,0,0,0,794,1484,109,0,0,4
bvp_top,func,slow,functional,all,1,0,0,0,322,1391,108,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,967,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,203,243,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,119,181,108,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1431,1673,1,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1380,1614,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,1,6,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,50,53,1,0,0,0
bvp_top,func,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,func,typical,all,all,2037,814,0,0,3026,3775,0,0,2,2
bvp_top,func,typical,all,self,0,0,0,0,0,975,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1581,1860,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,typical,all,branch,2037,814,0,0,1443,935,0,0,2,2
bvp_top,func,typical,functional,all,1,0,0,0,346,1475,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,975,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,203,244,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,143,256,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1430,1675,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1378,1616,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,50,54,0,0,0,0
bvp_top,func,typical,macro,all,2036,814,0,0,1250,625,0,0,2,2
bvp_top,func,typical,macro,branch,2036,814,0,0,1250,625,0,0,2,2
bvp_top,shift,fast,all,all,1223,407,1221,0,3146,3655,0,3,1,0
bvp_top,shift,fast,all,self,0,0,0,0,0,983,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1591,1850,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,fast,all,branch,1223,407,1221,0,1553,817,0,3,1,0
bvp_top,shift,fast,functional,all,1,0,0,0,462,1359,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,983,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,205,242,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,257,134,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1434,1671,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1386,1608,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,46,58,0,0,0,0
bvp_top,shift,fast,macro,all,1222,407,1221,0,1250,625,0,3,1,0
bvp_top,shift,fast,macro,branch,1222,407,1221,0,1250,625,0,3,1,0
bvp_top,shift,slow,all,all,2851,0,0,0,2378,4314,109,0,0,4
bvp_top,shift,slow,all,self,0,0,0,0,0,967,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1583,1857,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,1,6,0,0,0,0
bvp_top,shift,slow,all,branch,2851,0,0,0,794,1484,109,0,0,4
bvp_top,shift,slow,functional,all,1,0,0,0,322,1391,108,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,967,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,203,243,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,119,181,108,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1431,1673,1,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1380,1614,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,1,6,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,50,53,1,0,0,0
bvp_top,shift,slow,macro,all,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,slow,macro,branch,2850,0,0,0,625,1250,0,0,0,4
bvp_top,shift,typical,all,all,2037,814,0,0,3026,3775,0,0,2,2
bvp_top,shift,typical,all,self,0,0,0,0,0,975,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1581,1860,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,typical,all,branch,2037,814,0,0,1443,935,0,0,2,2
bvp_top,shift,typical,functional,all,1,0,0,0,346,1475,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,975,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,203,244,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,143,256,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1430,1675,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1378,1616,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,2,5,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,50,54,0,0,0,0
bvp_top,shift,typical,macro,all,2036,814,0,0,1250,625,0,0,2,2
bvp_top,shift,typical,macro,branch,2036,814,0,0,1250,625,0,0,2,2
