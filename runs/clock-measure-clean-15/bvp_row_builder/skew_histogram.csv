level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_row_builder,func,fast,all,all,15,39,97,420,7584,9865,416,2,110,0
bvp_row_builder,func,fast,all,self,0,0,0,0,0,585,0,0,0,0
bvp_row_builder,func,fast,all,leaf,0,0,0,0,4709,5980,0,0,0,0
bvp_row_builder,func,fast,all,clock_gate,0,0,0,68,1035,952,0,0,0,0
bvp_row_builder,func,fast,all,branch,15,39,97,352,1840,2348,416,2,110,0
bvp_row_builder,func,fast,functional,all,13,0,0,287,2370,3312,297,0,0,0
bvp_row_builder,func,fast,functional,self,0,0,0,0,0,585,0,0,0,0
bvp_row_builder,func,fast,functional,leaf,0,0,0,0,218,169,0,0,0,0
bvp_row_builder,func,fast,functional,clock_gate,0,0,0,67,873,793,0,0,0,0
bvp_row_builder,func,fast,functional,branch,13,0,0,220,1279,1765,297,0,0,0
bvp_row_builder,func,fast,scan_hop,all,0,0,0,5,4692,6012,0,0,0,0
bvp_row_builder,func,fast,scan_hop,leaf,0,0,0,0,4491,5811,0,0,0,0
bvp_row_builder,func,fast,scan_hop,clock_gate,0,0,0,1,162,159,0,0,0,0
bvp_row_builder,func,fast,scan_hop,branch,0,0,0,4,39,42,0,0,0,0
bvp_row_builder,func,fast,macro,all,2,39,97,128,522,541,119,2,110,0
bvp_row_builder,func,fast,macro,branch,2,39,97,128,522,541,119,2,110,0
bvp_row_builder,func,slow,all,all,149,0,2,758,7129,9165,137,224,3,110
bvp_row_builder,func,slow,all,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,func,slow,all,leaf,0,0,0,0,4677,6009,0,0,0,0
bvp_row_builder,func,slow,all,clock_gate,0,0,0,34,1035,951,4,0,0,0
bvp_row_builder,func,slow,all,branch,149,0,2,724,1417,1627,133,224,3,110
bvp_row_builder,func,slow,functional,all,11,0,0,205,2332,2646,95,119,0,0
bvp_row_builder,func,slow,functional,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,func,slow,functional,leaf,0,0,0,0,225,159,0,0,0,0
bvp_row_builder,func,slow,functional,clock_gate,0,0,0,32,875,791,4,0,0,0
bvp_row_builder,func,slow,functional,branch,11,0,0,173,1232,1118,91,119,0,0
bvp_row_builder,func,slow,scan_hop,all,0,0,0,7,4651,6047,3,1,0,0
bvp_row_builder,func,slow,scan_hop,leaf,0,0,0,0,4452,5850,0,0,0,0
bvp_row_builder,func,slow,scan_hop,clock_gate,0,0,0,2,160,160,0,0,0,0
bvp_row_builder,func,slow,scan_hop,branch,0,0,0,5,39,37,3,1,0,0
bvp_row_builder,func,slow,macro,all,138,0,2,546,146,472,39,104,3,110
bvp_row_builder,func,slow,macro,branch,138,0,2,546,146,472,39,104,3,110
bvp_row_builder,func,typical,all,all,148,1,0,547,7473,9531,354,15,0,110
bvp_row_builder,func,typical,all,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,func,typical,all,leaf,0,0,0,0,4691,5998,0,0,0,0
bvp_row_builder,func,typical,all,clock_gate,0,0,0,40,1050,954,0,0,0,0
bvp_row_builder,func,typical,all,branch,148,1,0,507,1732,2001,354,15,0,110
bvp_row_builder,func,typical,functional,all,11,0,0,200,2454,2999,234,12,0,0
bvp_row_builder,func,typical,functional,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,func,typical,functional,leaf,0,0,0,0,224,163,0,0,0,0
bvp_row_builder,func,typical,functional,clock_gate,0,0,0,39,888,795,0,0,0,0
bvp_row_builder,func,typical,functional,branch,11,0,0,161,1342,1463,234,12,0,0
bvp_row_builder,func,typical,scan_hop,all,0,0,0,3,4671,6033,2,0,0,0
bvp_row_builder,func,typical,scan_hop,leaf,0,0,0,0,4467,5835,0,0,0,0
bvp_row_builder,func,typical,scan_hop,clock_gate,0,0,0,1,162,159,0,0,0,0
bvp_row_builder,func,typical,scan_hop,branch,0,0,0,2,42,39,2,0,0,0
bvp_row_builder,func,typical,macro,all,137,1,0,344,348,499,118,3,0,110
bvp_row_builder,func,typical,macro,branch,137,1,0,344,348,499,118,3,0,110
bvp_row_builder,shift,fast,all,all,15,39,97,420,7584,9865,416,2,110,0
bvp_row_builder,shift,fast,all,self,0,0,0,0,0,585,0,0,0,0
bvp_row_builder,shift,fast,all,leaf,0,0,0,0,4709,5980,0,0,0,0
bvp_row_builder,shift,fast,all,clock_gate,0,0,0,68,1035,952,0,0,0,0
bvp_row_builder,shift,fast,all,branch,15,39,97,352,1840,2348,416,2,110,0
bvp_row_builder,shift,fast,functional,all,13,0,0,287,2370,3312,297,0,0,0
bvp_row_builder,shift,fast,functional,self,0,0,0,0,0,585,0,0,0,0
bvp_row_builder,shift,fast,functional,leaf,0,0,0,0,218,169,0,0,0,0
bvp_row_builder,shift,fast,functional,clock_gate,0,0,0,67,873,793,0,0,0,0
bvp_row_builder,shift,fast,functional,branch,13,0,0,220,1279,1765,297,0,0,0
bvp_row_builder,shift,fast,scan_hop,all,0,0,0,5,4692,6012,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,leaf,0,0,0,0,4491,5811,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,clock_gate,0,0,0,1,162,159,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,branch,0,0,0,4,39,42,0,0,0,0
bvp_row_builder,shift,fast,macro,all,2,39,97,128,522,541,119,2,110,0
bvp_row_builder,shift,fast,macro,branch,2,39,97,128,522,541,119,2,110,0
bvp_row_builder,shift,slow,all,all,149,0,2,758,7129,9165,137,224,3,110
bvp_row_builder,shift,slow,all,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,shift,slow,all,leaf,0,0,0,0,4677,6009,0,0,0,0
bvp_row_builder,shift,slow,all,clock_gate,0,0,0,34,1035,951,4,0,0,0
bvp_row_builder,shift,slow,all,branch,149,0,2,724,1417,1627,133,224,3,110
bvp_row_builder,shift,slow,functional,all,11,0,0,205,2332,2646,95,119,0,0
bvp_row_builder,shift,slow,functional,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,shift,slow,functional,leaf,0,0,0,0,225,159,0,0,0,0
bvp_row_builder,shift,slow,functional,clock_gate,0,0,0,32,875,791,4,0,0,0
bvp_row_builder,shift,slow,functional,branch,11,0,0,173,1232,1118,91,119,0,0
bvp_row_builder,shift,slow,scan_hop,all,0,0,0,7,4651,6047,3,1,0,0
bvp_row_builder,shift,slow,scan_hop,leaf,0,0,0,0,4452,5850,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,clock_gate,0,0,0,2,160,160,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,branch,0,0,0,5,39,37,3,1,0,0
bvp_row_builder,shift,slow,macro,all,138,0,2,546,146,472,39,104,3,110
bvp_row_builder,shift,slow,macro,branch,138,0,2,546,146,472,39,104,3,110
bvp_row_builder,shift,typical,all,all,148,1,0,547,7473,9531,354,15,0,110
bvp_row_builder,shift,typical,all,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,shift,typical,all,leaf,0,0,0,0,4691,5998,0,0,0,0
bvp_row_builder,shift,typical,all,clock_gate,0,0,0,40,1050,954,0,0,0,0
bvp_row_builder,shift,typical,all,branch,148,1,0,507,1732,2001,354,15,0,110
bvp_row_builder,shift,typical,functional,all,11,0,0,200,2454,2999,234,12,0,0
bvp_row_builder,shift,typical,functional,self,0,0,0,0,0,578,0,0,0,0
bvp_row_builder,shift,typical,functional,leaf,0,0,0,0,224,163,0,0,0,0
bvp_row_builder,shift,typical,functional,clock_gate,0,0,0,39,888,795,0,0,0,0
bvp_row_builder,shift,typical,functional,branch,11,0,0,161,1342,1463,234,12,0,0
bvp_row_builder,shift,typical,scan_hop,all,0,0,0,3,4671,6033,2,0,0,0
bvp_row_builder,shift,typical,scan_hop,leaf,0,0,0,0,4467,5835,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,clock_gate,0,0,0,1,162,159,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,branch,0,0,0,2,42,39,2,0,0,0
bvp_row_builder,shift,typical,macro,all,137,1,0,344,348,499,118,3,0,110
bvp_row_builder,shift,typical,macro,branch,137,1,0,344,348,499,118,3,0,110
