level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,125,0,0,419,9381,10636,1318,323,0,64
bvp_lane,func,fast,all,self,0,0,0,0,0,1609,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,4904,6134,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,3,142,144,5,0,0,0
bvp_lane,func,fast,all,branch,125,0,0,416,4335,2749,1313,323,0,64
bvp_lane,func,fast,functional,all,45,0,0,408,4187,4185,1312,323,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,1609,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,54,104,0,0,0,0
bvp_lane,func,fast,functional,branch,45,0,0,408,4133,2472,1312,323,0,0
bvp_lane,func,fast,scan_hop,all,0,0,0,5,5084,6262,5,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,4850,6030,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,3,142,144,5,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,0,2,92,88,0,0,0,0
bvp_lane,func,fast,macro,all,80,0,0,6,110,189,1,0,0,64
bvp_lane,func,fast,macro,branch,80,0,0,6,110,189,1,0,0,64
bvp_lane,func,slow,all,all,120,0,63,396,8978,11701,844,87,0,64
bvp_lane,func,slow,all,self,0,0,0,0,0,1491,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,4858,6168,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,4,147,133,10,0,0,0
bvp_lane,func,slow,all,branch,120,0,63,392,3973,3909,834,87,0,64
bvp_lane,func,slow,functional,all,40,0,63,383,3826,5218,830,87,0,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,1491,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,50,96,0,0,0,0
bvp_lane,func,slow,functional,branch,40,0,63,383,3776,3631,830,87,0,0
bvp_lane,func,slow,scan_hop,all,0,0,0,13,5045,6284,14,0,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,4808,6072,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,4,147,133,10,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,0,9,90,79,4,0,0,0
bvp_lane,func,slow,macro,all,80,0,0,0,107,199,0,0,0,64
bvp_lane,func,slow,macro,branch,80,0,0,0,107,199,0,0,0,64
bvp_lane,func,typical,all,all,125,0,18,362,9467,10893,1148,182,0,64
bvp_lane,func,typical,all,self,0,0,0,0,0,1581,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,4886,6143,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,3,149,138,5,0,0,0
bvp_lane,func,typical,all,branch,125,0,18,359,4432,3031,1143,182,0,64
bvp_lane,func,typical,functional,all,45,0,18,355,4272,4438,1143,182,0,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,1581,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,51,98,0,0,0,0
bvp_lane,func,typical,functional,clock_gate,0,0,0,0,0,1,0,0,0,0
bvp_lane,func,typical,functional,branch,45,0,18,355,4221,2758,1143,182,0,0
bvp_lane,func,typical,scan_hop,all,0,0,0,6,5075,6270,5,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,4835,6045,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,3,149,137,5,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,0,3,91,88,0,0,0,0
bvp_lane,func,typical,macro,all,80,0,0,1,120,185,0,0,0,64
bvp_lane,func,typical,macro,branch,80,0,0,1,120,185,0,0,0,64
bvp_lane,shift,fast,all,all,125,0,0,419,9381,10636,1318,323,0,64
bvp_lane,shift,fast,all,self,0,0,0,0,0,1609,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,4904,6134,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,3,142,144,5,0,0,0
bvp_lane,shift,fast,all,branch,125,0,0,416,4335,2749,1313,323,0,64
bvp_lane,shift,fast,functional,all,45,0,0,408,4187,4185,1312,323,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,1609,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,54,104,0,0,0,0
bvp_lane,shift,fast,functional,branch,45,0,0,408,4133,2472,1312,323,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,0,5,5084,6262,5,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,4850,6030,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,3,142,144,5,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,0,2,92,88,0,0,0,0
bvp_lane,shift,fast,macro,all,80,0,0,6,110,189,1,0,0,64
bvp_lane,shift,fast,macro,branch,80,0,0,6,110,189,1,0,0,64
bvp_lane,shift,slow,all,all,120,0,63,396,8978,11701,844,87,0,64
bvp_lane,shift,slow,all,self,0,0,0,0,0,1491,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,4858,6168,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,4,147,133,10,0,0,0
bvp_lane,shift,slow,all,branch,120,0,63,392,3973,3909,834,87,0,64
bvp_lane,shift,slow,functional,all,40,0,63,383,3826,5218,830,87,0,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,1491,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,50,96,0,0,0,0
bvp_lane,shift,slow,functional,branch,40,0,63,383,3776,3631,830,87,0,0
bvp_lane,shift,slow,scan_hop,all,0,0,0,13,5045,6284,14,0,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,4808,6072,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,4,147,133,10,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,0,9,90,79,4,0,0,0
bvp_lane,shift,slow,macro,all,80,0,0,0,107,199,0,0,0,64
bvp_lane,shift,slow,macro,branch,80,0,0,0,107,199,0,0,0,64
bvp_lane,shift,typical,all,all,125,0,18,362,9467,10893,1148,182,0,64
bvp_lane,shift,typical,all,self,0,0,0,0,0,1581,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,4886,6143,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,3,149,138,5,0,0,0
bvp_lane,shift,typical,all,branch,125,0,18,359,4432,3031,1143,182,0,64
bvp_lane,shift,typical,functional,all,45,0,18,355,4272,4438,1143,182,0,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,1581,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,51,98,0,0,0,0
bvp_lane,shift,typical,functional,clock_gate,0,0,0,0,0,1,0,0,0,0
bvp_lane,shift,typical,functional,branch,45,0,18,355,4221,2758,1143,182,0,0
bvp_lane,shift,typical,scan_hop,all,0,0,0,6,5075,6270,5,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,4835,6045,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,3,149,137,5,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,0,3,91,88,0,0,0,0
bvp_lane,shift,typical,macro,all,80,0,0,1,120,185,0,0,0,64
bvp_lane,shift,typical,macro,branch,80,0,0,1,120,185,0,0,0,64
