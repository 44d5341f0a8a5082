level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_row_builder,func,fast,all,all,11,7,132,162,6981,8352,133,110,0,0
bvp_row_builder,func,fast,all,self,0,0,0,0,0,595,0,0,0,0
bvp_row_builder,func,fast,all,leaf,0,0,0,0,4038,5234,0,0,0,0
bvp_row_builder,func,fast,all,clock_gate,0,0,0,3,837,971,1,0,0,0
bvp_row_builder,func,fast,all,branch,11,7,132,159,2106,1552,132,110,0,0
bvp_row_builder,func,fast,functional,all,11,0,0,151,2218,2825,42,0,0,0
bvp_row_builder,func,fast,functional,self,0,0,0,0,0,595,0,0,0,0
bvp_row_builder,func,fast,functional,leaf,0,0,0,0,236,204,0,0,0,0
bvp_row_builder,func,fast,functional,clock_gate,0,0,0,3,737,894,0,0,0,0
bvp_row_builder,func,fast,functional,branch,11,0,0,148,1245,1132,42,0,0,0
bvp_row_builder,func,fast,scan_hop,all,0,0,1,0,3934,5145,1,0,0,0
bvp_row_builder,func,fast,scan_hop,leaf,0,0,0,0,3802,5030,0,0,0,0
bvp_row_builder,func,fast,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,func,fast,scan_hop,branch,0,0,1,0,32,38,0,0,0,0
bvp_row_builder,func,fast,macro,all,0,7,131,11,829,382,90,110,0,0
bvp_row_builder,func,fast,macro,branch,0,7,131,11,829,382,90,110,0,0
bvp_row_builder,func,slow,all,all,149,0,0,347,6960,8009,461,0,0,110
bvp_row_builder,func,slow,all,self,0,0,0,0,0,598,0,0,0,0
bvp_row_builder,func,slow,all,leaf,0,0,0,0,4014,5266,0,0,0,0
bvp_row_builder,func,slow,all,clock_gate,0,0,0,7,821,982,2,0,0,0
bvp_row_builder,func,slow,all,branch,149,0,0,340,2125,1163,459,0,0,110
bvp_row_builder,func,slow,functional,all,11,0,0,157,2369,2636,222,0,0,0
bvp_row_builder,func,slow,functional,self,0,0,0,0,0,598,0,0,0,0
bvp_row_builder,func,slow,functional,leaf,0,0,0,0,243,205,0,0,0,0
bvp_row_builder,func,slow,functional,clock_gate,0,0,0,7,723,904,0,0,0,0
bvp_row_builder,func,slow,functional,branch,11,0,0,150,1403,929,222,0,0,0
bvp_row_builder,func,slow,scan_hop,all,0,0,0,3,3899,5176,3,0,0,0
bvp_row_builder,func,slow,scan_hop,leaf,0,0,0,0,3771,5061,0,0,0,0
bvp_row_builder,func,slow,scan_hop,clock_gate,0,0,0,0,98,78,2,0,0,0
bvp_row_builder,func,slow,scan_hop,branch,0,0,0,3,30,37,1,0,0,0
bvp_row_builder,func,slow,macro,all,138,0,0,187,692,197,236,0,0,110
bvp_row_builder,func,slow,macro,branch,138,0,0,187,692,197,236,0,0,110
bvp_row_builder,func,typical,all,all,21,103,25,203,6956,8248,201,0,110,0
bvp_row_builder,func,typical,all,self,0,0,0,0,0,599,0,0,0,0
bvp_row_builder,func,typical,all,leaf,0,0,0,0,4036,5242,0,0,0,0
bvp_row_builder,func,typical,all,clock_gate,0,0,0,3,825,984,1,0,0,0
bvp_row_builder,func,typical,all,branch,21,103,25,200,2095,1423,200,0,110,0
bvp_row_builder,func,typical,functional,all,11,0,0,115,2282,2762,56,0,0,0
bvp_row_builder,func,typical,functional,self,0,0,0,0,0,599,0,0,0,0
bvp_row_builder,func,typical,functional,leaf,0,0,0,0,242,204,0,0,0,0
bvp_row_builder,func,typical,functional,clock_gate,0,0,0,3,725,907,0,0,0,0
bvp_row_builder,func,typical,functional,branch,11,0,0,112,1315,1052,56,0,0,0
bvp_row_builder,func,typical,scan_hop,all,0,0,0,1,3923,5156,1,0,0,0
bvp_row_builder,func,typical,scan_hop,leaf,0,0,0,0,3794,5038,0,0,0,0
bvp_row_builder,func,typical,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,func,typical,scan_hop,branch,0,0,0,1,29,41,0,0,0,0
bvp_row_builder,func,typical,macro,all,10,103,25,87,751,330,144,0,110,0
bvp_row_builder,func,typical,macro,branch,10,103,25,87,751,330,144,0,110,0
bvp_row_builder,shift,fast,all,all,11,7,132,162,6981,8352,133,110,0,0
bvp_row_builder,shift,fast,all,self,0,0,0,0,0,595,0,0,0,0
bvp_row_builder,shift,fast,all,leaf,0,0,0,0,4038,5234,0,0,0,0
bvp_row_builder,shift,fast,all,clock_gate,0,0,0,3,837,971,1,0,0,0
bvp_row_builder,shift,fast,all,branch,11,7,132,159,2106,1552,132,110,0,0
bvp_row_builder,shift,fast,functional,all,11,0,0,151,2218,2825,42,0,0,0
bvp_row_builder,shift,fast,functional,self,0,0,0,0,0,595,0,0,0,0
bvp_row_builder,shift,fast,functional,leaf,0,0,0,0,236,204,0,0,0,0
bvp_row_builder,shift,fast,functional,clock_gate,0,0,0,3,737,894,0,0,0,0
bvp_row_builder,shift,fast,functional,branch,11,0,0,148,1245,1132,42,0,0,0
bvp_row_builder,shift,fast,scan_hop,all,0,0,1,0,3934,5145,1,0,0,0
bvp_row_builder,shift,fast,scan_hop,leaf,0,0,0,0,3802,5030,0,0,0,0
bvp_row_builder,shift,fast,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,shift,fast,scan_hop,branch,0,0,1,0,32,38,0,0,0,0
bvp_row_builder,shift,fast,macro,all,0,7,131,11,829,382,90,110,0,0
bvp_row_builder,shift,fast,macro,branch,0,7,131,11,829,382,90,110,0,0
bvp_row_builder,shift,slow,all,all,149,0,0,347,6960,8009,461,0,0,110
bvp_row_builder,shift,slow,all,self,0,0,0,0,0,598,0,0,0,0
bvp_row_builder,shift,slow,all,leaf,0,0,0,0,4014,5265,0,0,0,0
bvp_row_builder,shift,slow,all,clock_gate,0,0,0,7,821,983,2,0,0,0
bvp_row_builder,shift,slow,all,branch,149,0,0,340,2125,1163,459,0,0,110
bvp_row_builder,shift,slow,functional,all,11,0,0,157,2369,2636,222,0,0,0
bvp_row_builder,shift,slow,functional,self,0,0,0,0,0,598,0,0,0,0
bvp_row_builder,shift,slow,functional,leaf,0,0,0,0,243,204,0,0,0,0
bvp_row_builder,shift,slow,functional,clock_gate,0,0,0,7,723,905,0,0,0,0
bvp_row_builder,shift,slow,functional,branch,11,0,0,150,1403,929,222,0,0,0
bvp_row_builder,shift,slow,scan_hop,all,0,0,0,3,3899,5176,3,0,0,0
bvp_row_builder,shift,slow,scan_hop,leaf,0,0,0,0,3771,5061,0,0,0,0
bvp_row_builder,shift,slow,scan_hop,clock_gate,0,0,0,0,98,78,2,0,0,0
bvp_row_builder,shift,slow,scan_hop,branch,0,0,0,3,30,37,1,0,0,0
bvp_row_builder,shift,slow,macro,all,138,0,0,187,692,197,236,0,0,110
bvp_row_builder,shift,slow,macro,branch,138,0,0,187,692,197,236,0,0,110
bvp_row_builder,shift,typical,all,all,21,103,25,203,6956,8248,201,0,110,0
bvp_row_builder,shift,typical,all,self,0,0,0,0,0,599,0,0,0,0
bvp_row_builder,shift,typical,all,leaf,0,0,0,0,4036,5242,0,0,0,0
bvp_row_builder,shift,typical,all,clock_gate,0,0,0,3,825,984,1,0,0,0
bvp_row_builder,shift,typical,all,branch,21,103,25,200,2095,1423,200,0,110,0
bvp_row_builder,shift,typical,functional,all,11,0,0,115,2282,2762,56,0,0,0
bvp_row_builder,shift,typical,functional,self,0,0,0,0,0,599,0,0,0,0
bvp_row_builder,shift,typical,functional,leaf,0,0,0,0,242,204,0,0,0,0
bvp_row_builder,shift,typical,functional,clock_gate,0,0,0,3,725,907,0,0,0,0
bvp_row_builder,shift,typical,functional,branch,11,0,0,112,1315,1052,56,0,0,0
bvp_row_builder,shift,typical,scan_hop,all,0,0,0,1,3923,5156,1,0,0,0
bvp_row_builder,shift,typical,scan_hop,leaf,0,0,0,0,3794,5038,0,0,0,0
bvp_row_builder,shift,typical,scan_hop,clock_gate,0,0,0,0,100,77,1,0,0,0
bvp_row_builder,shift,typical,scan_hop,branch,0,0,0,1,29,41,0,0,0,0
bvp_row_builder,shift,typical,macro,all,10,103,25,87,751,330,144,0,110,0
bvp_row_builder,shift,typical,macro,branch,10,103,25,87,751,330,144,0,110,0
