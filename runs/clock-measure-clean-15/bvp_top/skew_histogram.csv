level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_top,func,fast,all,all,1223,0,407,1221,2548,4263,3,1,0,0
bvp_top,func,fast,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,fast,all,leaf,0,0,0,0,1582,1879,0,0,0,0
bvp_top,func,fast,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,fast,all,branch,1223,0,407,1221,963,1417,3,1,0,0
bvp_top,func,fast,functional,all,1,0,0,0,519,1307,0,0,0,0
bvp_top,func,fast,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,func,fast,functional,leaf,0,0,0,0,237,226,0,0,0,0
bvp_top,func,fast,functional,branch,1,0,0,0,282,118,0,0,0,0
bvp_top,func,fast,scan_hop,all,0,0,0,0,1404,1706,0,0,0,0
bvp_top,func,fast,scan_hop,leaf,0,0,0,0,1345,1653,0,0,0,0
bvp_top,func,fast,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,fast,scan_hop,branch,0,0,0,0,56,49,0,0,0,0
bvp_top,func,fast,macro,all,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,func,fast,macro,branch,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,func,slow,all,all,1223,814,814,0,2434,4377,0,2,2,0
bvp_top,func,slow,all,self,0,0,0,0,0,951,0,0,0,0
bvp_top,func,slow,all,leaf,0,0,0,0,1582,1879,0,0,0,0
bvp_top,func,slow,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,slow,all,branch,1223,814,814,0,849,1543,0,2,2,0
bvp_top,func,slow,functional,all,1,0,0,0,403,1423,0,0,0,0
bvp_top,func,slow,functional,self,0,0,0,0,0,951,0,0,0,0
bvp_top,func,slow,functional,leaf,0,0,0,0,234,229,0,0,0,0
bvp_top,func,slow,functional,branch,1,0,0,0,169,243,0,0,0,0
bvp_top,func,slow,scan_hop,all,0,0,0,0,1406,1704,0,0,0,0
bvp_top,func,slow,scan_hop,leaf,0,0,0,0,1348,1650,0,0,0,0
bvp_top,func,slow,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,slow,scan_hop,branch,0,0,0,0,55,50,0,0,0,0
bvp_top,func,slow,macro,all,1222,814,814,0,625,1250,0,2,2,0
bvp_top,func,slow,macro,branch,1222,814,814,0,625,1250,0,2,2,0
bvp_top,func,typical,all,all,1223,0,1628,0,2518,4293,0,4,0,0
bvp_top,func,typical,all,self,0,0,0,0,0,957,0,0,0,0
bvp_top,func,typical,all,leaf,0,0,0,0,1581,1879,0,0,0,0
bvp_top,func,typical,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,typical,all,branch,1223,0,1628,0,934,1453,0,4,0,0
bvp_top,func,typical,functional,all,1,0,0,0,486,1340,0,0,0,0
bvp_top,func,typical,functional,self,0,0,0,0,0,957,0,0,0,0
bvp_top,func,typical,functional,leaf,0,0,0,0,235,227,0,0,0,0
bvp_top,func,typical,functional,branch,1,0,0,0,251,156,0,0,0,0
bvp_top,func,typical,scan_hop,all,0,0,0,0,1407,1703,0,0,0,0
bvp_top,func,typical,scan_hop,leaf,0,0,0,0,1346,1652,0,0,0,0
bvp_top,func,typical,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,func,typical,scan_hop,branch,0,0,0,0,58,47,0,0,0,0
bvp_top,func,typical,macro,all,1222,0,1628,0,625,1250,0,4,0,0
bvp_top,func,typical,macro,branch,1222,0,1628,0,625,1250,0,4,0,0
bvp_top,shift,fast,all,all,1223,0,407,1221,2548,4263,3,1,0,0
bvp_top,shift,fast,all,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,fast,all,leaf,0,0,0,0,1582,1879,0,0,0,0
bvp_top,shift,fast,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,fast,all,branch,1223,0,407,1221,963,1417,3,1,0,0
bvp_top,shift,fast,functional,all,1,0,0,0,519,1307,0,0,0,0
bvp_top,shift,fast,functional,self,0,0,0,0,0,963,0,0,0,0
bvp_top,shift,fast,functional,leaf,0,0,0,0,237,226,0,0,0,0
bvp_top,shift,fast,functional,branch,1,0,0,0,282,118,0,0,0,0
bvp_top,shift,fast,scan_hop,all,0,0,0,0,1404,1706,0,0,0,0
bvp_top,shift,fast,scan_hop,leaf,0,0,0,0,1345,1653,0,0,0,0
bvp_top,shift,fast,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,fast,scan_hop,branch,0,0,0,0,56,49,0,0,0,0
bvp_top,shift,fast,macro,all,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,shift,fast,macro,branch,1222,0,407,1221,625,1250,3,1,0,0
bvp_top,shift,slow,all,all,1223,814,814,0,2434,4377,0,2,2,0
bvp_top,shift,slow,all,self,0,0,0,0,0,951,0,0,0,0
bvp_top,shift,slow,all,leaf,0,0,0,0,1582,1879,0,0,0,0
bvp_top,shift,slow,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,slow,all,branch,1223,814,814,0,849,1543,0,2,2,0
bvp_top,shift,slow,functional,all,1,0,0,0,403,1423,0,0,0,0
bvp_top,shift,slow,functional,self,0,0,0,0,0,951,0,0,0,0
bvp_top,shift,slow,functional,leaf,0,0,0,0,234,229,0,0,0,0
bvp_top,shift,slow,functional,branch,1,0,0,0,169,243,0,0,0,0
bvp_top,shift,slow,scan_hop,all,0,0,0,0,1406,1704,0,0,0,0
bvp_top,shift,slow,scan_hop,leaf,0,0,0,0,1348,1650,0,0,0,0
bvp_top,shift,slow,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,slow,scan_hop,branch,0,0,0,0,55,50,0,0,0,0
bvp_top,shift,slow,macro,all,1222,814,814,0,625,1250,0,2,2,0
bvp_top,shift,slow,macro,branch,1222,814,814,0,625,1250,0,2,2,0
bvp_top,shift,typical,all,all,1223,0,1628,0,2518,4293,0,4,0,0
bvp_top,shift,typical,all,self,0,0,0,0,0,957,0,0,0,0
bvp_top,shift,typical,all,leaf,0,0,0,0,1581,1879,0,0,0,0
bvp_top,shift,typical,all,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,typical,all,branch,1223,0,1628,0,934,1453,0,4,0,0
bvp_top,shift,typical,functional,all,1,0,0,0,486,1340,0,0,0,0
bvp_top,shift,typical,functional,self,0,0,0,0,0,957,0,0,0,0
bvp_top,shift,typical,functional,leaf,0,0,0,0,235,227,0,0,0,0
bvp_top,shift,typical,functional,branch,1,0,0,0,251,156,0,0,0,0
bvp_top,shift,typical,scan_hop,all,0,0,0,0,1407,1703,0,0,0,0
bvp_top,shift,typical,scan_hop,leaf,0,0,0,0,1346,1652,0,0,0,0
bvp_top,shift,typical,scan_hop,clock_gate,0,0,0,0,3,4,0,0,0,0
bvp_top,shift,typical,scan_hop,branch,0,0,0,0,58,47,0,0,0,0
bvp_top,shift,typical,macro,all,1222,0,1628,0,625,1250,0,4,0,0
bvp_top,shift,typical,macro,branch,1222,0,1628,0,625,1250,0,4,0,0
