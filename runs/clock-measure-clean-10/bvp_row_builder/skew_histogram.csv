level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_row_builder,func,fast,all,all,13,12,126,197,7220,8470,151,110,0,0
bvp_row_builder,func,fast,all,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,func,fast,all,leaf,0,0,0,0,4056,5218,0,0,0,0
bvp_row_builder,func,fast,all,clock_gate,0,0,0,0,949,862,1,0,0,0
bvp_row_builder,func,fast,all,branch,13,12,126,197,2215,1798,150,110,0,0
bvp_row_builder,func,fast,functional,all,13,0,0,170,2481,2961,33,0,0,0
bvp_row_builder,func,fast,functional,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,func,fast,functional,leaf,0,0,0,0,246,196,0,0,0,0
bvp_row_builder,func,fast,functional,clock_gate,0,0,0,0,850,784,0,0,0,0
bvp_row_builder,func,fast,functional,branch,13,0,0,170,1385,1389,33,0,0,0
bvp_row_builder,func,fast,scan_hop,all,0,0,0,1,3942,5137,1,0,0,0
bvp_row_builder,func,fast,scan_hop,leaf,0,0,0,0,3810,5022,0,0,0,0
bvp_row_builder,func,fast,scan_hop,clock_gate,0,0,0,0,99,78,1,0,0,0
bvp_row_builder,func,fast,scan_hop,branch,0,0,0,1,33,37,0,0,0,0
bvp_row_builder,func,fast,macro,all,0,12,126,26,797,372,117,110,0,0
bvp_row_builder,func,fast,macro,branch,0,12,126,26,797,372,117,110,0,0
bvp_row_builder,func,slow,all,all,149,0,0,428,7117,7989,480,0,0,110
bvp_row_builder,func,slow,all,self,0,0,0,0,0,594,0,0,0,0
bvp_row_builder,func,slow,all,leaf,0,0,0,0,4048,5225,0,0,0,0
bvp_row_builder,func,slow,all,clock_gate,0,0,0,1,922,889,1,0,0,0
bvp_row_builder,func,slow,all,branch,149,0,0,427,2147,1281,479,0,0,110
bvp_row_builder,func,slow,functional,all,11,0,0,130,2600,2653,238,0,0,0
bvp_row_builder,func,slow,functional,self,0,0,0,0,0,594,0,0,0,0
bvp_row_builder,func,slow,functional,leaf,0,0,0,0,251,190,0,0,0,0
bvp_row_builder,func,slow,functional,clock_gate,0,0,0,1,822,812,0,0,0,0
bvp_row_builder,func,slow,functional,branch,11,0,0,129,1527,1057,238,0,0,0
bvp_row_builder,func,slow,scan_hop,all,0,0,0,3,3930,5146,2,0,0,0
bvp_row_builder,func,slow,scan_hop,leaf,0,0,0,0,3797,5035,0,0,0,0
bvp_row_builder,func,slow,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,func,slow,scan_hop,branch,0,0,0,3,33,34,1,0,0,0
bvp_row_builder,func,slow,macro,all,138,0,0,295,587,190,240,0,0,110
bvp_row_builder,func,slow,macro,branch,138,0,0,295,587,190,240,0,0,110
bvp_row_builder,func,typical,all,all,30,96,24,276,7197,8184,251,0,110,0
bvp_row_builder,func,typical,all,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,func,typical,all,leaf,0,0,0,0,4070,5209,0,0,0,0
bvp_row_builder,func,typical,all,clock_gate,0,0,0,0,946,864,1,0,0,0
bvp_row_builder,func,typical,all,branch,30,96,24,276,2181,1519,250,0,110,0
bvp_row_builder,func,typical,functional,all,12,0,0,163,2525,2733,94,0,0,0
bvp_row_builder,func,typical,functional,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,func,typical,functional,leaf,0,0,0,0,255,192,0,0,0,0
bvp_row_builder,func,typical,functional,clock_gate,0,0,0,0,848,785,0,0,0,0
bvp_row_builder,func,typical,functional,branch,12,0,0,163,1422,1164,94,0,0,0
bvp_row_builder,func,typical,scan_hop,all,0,0,0,1,3946,5133,1,0,0,0
bvp_row_builder,func,typical,scan_hop,leaf,0,0,0,0,3815,5017,0,0,0,0
bvp_row_builder,func,typical,scan_hop,clock_gate,0,0,0,0,98,79,1,0,0,0
bvp_row_builder,func,typical,scan_hop,branch,0,0,0,1,33,37,0,0,0,0
bvp_row_builder,func,typical,macro,all,18,96,24,112,726,318,156,0,110,0
bvp_row_builder,func,typical,macro,branch,18,96,24,112,726,318,156,0,110,0
bvp_row_builder,shift,fast,all,all,13,12,126,197,7220,8470,151,110,0,0
bvp_row_builder,shift,fast,all,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,shift,fast,all,leaf,0,0,0,0,4056,5218,0,0,0,0
bvp_row_builder,shift,fast,all,clock_gate,0,0,0,0,949,862,1,0,0,0
bvp_row_builder,shift,fast,all,branch,13,12,126,197,2215,1798,150,110,0,0
bvp_row_builder,shift,fast,functional,all,13,0,0,170,2481,2961,33,0,0,0
bvp_row_builder,shift,fast,functional,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,shift,fast,functional,leaf,0,0,0,0,246,196,0,0,0,0
bvp_row_builder,shift,fast,functional,clock_gate,0,0,0,0,850,784,0,0,0,0
bvp_row_builder,shift,fast,functional,branch,13,0,0,170,1385,1389,33,0,0,0
bvp_row_builder,shift,fast,scan_hop,all,0,0,0,1,3942,5137,1,0,0,0
bvp_row_builder,shift,fast,scan_hop,leaf,0,0,0,0,3810,5022,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,clock_gate,0,0,0,0,99,78,1,0,0,0
bvp_row_builder,shift,fast,scan_hop,branch,0,0,0,1,33,37,0,0,0,0
bvp_row_builder,shift,fast,macro,all,0,12,126,26,797,372,117,110,0,0
bvp_row_builder,shift,fast,macro,branch,0,12,126,26,797,372,117,110,0,0
bvp_row_builder,shift,slow,all,all,149,0,0,428,7117,7989,480,0,0,110
bvp_row_builder,shift,slow,all,self,0,0,0,0,0,594,0,0,0,0
bvp_row_builder,shift,slow,all,leaf,0,0,0,0,4048,5224,0,0,0,0
bvp_row_builder,shift,slow,all,clock_gate,0,0,0,1,922,890,1,0,0,0
bvp_row_builder,shift,slow,all,branch,149,0,0,427,2147,1281,479,0,0,110
bvp_row_builder,shift,slow,functional,all,11,0,0,130,2600,2653,238,0,0,0
bvp_row_builder,shift,slow,functional,self,0,0,0,0,0,594,0,0,0,0
bvp_row_builder,shift,slow,functional,leaf,0,0,0,0,251,189,0,0,0,0
bvp_row_builder,shift,slow,functional,clock_gate,0,0,0,1,822,813,0,0,0,0
bvp_row_builder,shift,slow,functional,branch,11,0,0,129,1527,1057,238,0,0,0
bvp_row_builder,shift,slow,scan_hop,all,0,0,0,3,3930,5146,2,0,0,0
bvp_row_builder,shift,slow,scan_hop,leaf,0,0,0,0,3797,5035,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,shift,slow,scan_hop,branch,0,0,0,3,33,34,1,0,0,0
bvp_row_builder,shift,slow,macro,all,138,0,0,295,587,190,240,0,0,110
bvp_row_builder,shift,slow,macro,branch,138,0,0,295,587,190,240,0,0,110
bvp_row_builder,shift,typical,all,all,30,96,24,276,7197,8184,251,0,110,0
bvp_row_builder,shift,typical,all,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,shift,typical,all,leaf,0,0,0,0,4070,5209,0,0,0,0
bvp_row_builder,shift,typical,all,clock_gate,0,0,0,0,946,864,1,0,0,0
bvp_row_builder,shift,typical,all,branch,30,96,24,276,2181,1519,250,0,110,0
bvp_row_builder,shift,typical,functional,all,12,0,0,163,2525,2733,94,0,0,0
bvp_row_builder,shift,typical,functional,self,0,0,0,0,0,592,0,0,0,0
bvp_row_builder,shift,typical,functional,leaf,0,0,0,0,255,192,0,0,0,0
bvp_row_builder,shift,typical,functional,clock_gate,0,0,0,0,848,785,0,0,0,0
bvp_row_builder,shift,typical,functional,branch,12,0,0,163,1422,1164,94,0,0,0
bvp_row_builder,shift,typical,scan_hop,all,0,0,0,1,3946,5133,1,0,0,0
bvp_row_builder,shift,typical,scan_hop,leaf,0,0,0,0,3815,5017,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,clock_gate,0,0,0,0,98,79,1,0,0,0
bvp_row_builder,shift,typical,scan_hop,branch,0,0,0,1,33,37,0,0,0,0
bvp_row_builder,shift,typical,macro,all,18,96,24,112,726,318,156,0,110,0
bvp_row_builder,shift,typical,macro,branch,18,96,24,112,726,318,156,0,110,0
