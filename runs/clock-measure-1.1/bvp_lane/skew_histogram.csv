level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,107,0,0,78,6230,10051,1532,47,0,64
bvp_lane,func,fast,all,self,0,0,0,0,0,1452,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,4074,5106,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,2,72,88,0,0,0,0
bvp_lane,func,fast,all,branch,107,0,0,76,2084,3405,1532,47,0,64
bvp_lane,func,fast,functional,all,27,0,0,49,1979,4734,1532,47,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,1452,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,94,85,0,0,0,0
bvp_lane,func,fast,functional,branch,27,0,0,49,1885,3197,1532,47,0,0
bvp_lane,func,fast,scan_hop,all,0,0,0,4,4115,5172,0,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,3980,5021,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,2,72,88,0,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,0,2,63,63,0,0,0,0
bvp_lane,func,fast,macro,all,80,0,0,25,136,145,0,0,0,64
bvp_lane,func,fast,macro,branch,80,0,0,25,136,145,0,0,0,64
bvp_lane,func,slow,all,all,105,3,77,62,5945,9026,1745,1054,26,64
bvp_lane,func,slow,all,self,0,0,0,0,0,1441,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,4092,5087,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,4,62,96,0,0,0,0
bvp_lane,func,slow,all,branch,105,3,77,58,1791,2402,1745,1054,26,64
bvp_lane,func,slow,functional,all,25,3,41,45,1705,3795,1706,1020,26,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,1441,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,101,77,0,0,0,0
bvp_lane,func,slow,functional,branch,25,3,41,45,1604,2277,1706,1020,26,0
bvp_lane,func,slow,scan_hop,all,0,0,1,8,4112,5169,1,0,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,3991,5010,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,4,62,96,0,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,1,4,59,63,1,0,0,0
bvp_lane,func,slow,macro,all,80,0,35,9,128,62,38,34,0,64
bvp_lane,func,slow,macro,branch,80,0,35,9,128,62,38,34,0,64
bvp_lane,func,typical,all,all,105,0,1,91,6099,9650,1891,206,0,64
bvp_lane,func,typical,all,self,0,0,0,0,0,1454,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,4079,5101,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,2,69,91,0,0,0,0
bvp_lane,func,typical,all,branch,105,0,1,89,1951,3004,1891,206,0,64
bvp_lane,func,typical,functional,all,25,0,1,53,1864,4361,1856,206,0,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,1454,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,99,80,0,0,0,0
bvp_lane,func,typical,functional,branch,25,0,1,53,1765,2827,1856,206,0,0
bvp_lane,func,typical,scan_hop,all,0,0,0,4,4117,5170,0,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,3980,5021,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,2,69,91,0,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,0,2,68,58,0,0,0,0
bvp_lane,func,typical,macro,all,80,0,0,34,118,119,35,0,0,64
bvp_lane,func,typical,macro,branch,80,0,0,34,118,119,35,0,0,64
bvp_lane,shift,fast,all,all,107,0,0,78,6229,10052,1532,47,0,64
bvp_lane,shift,fast,all,self,0,0,0,0,0,1452,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,4074,5106,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,2,72,88,0,0,0,0
bvp_lane,shift,fast,all,branch,107,0,0,76,2083,3406,1532,47,0,64
bvp_lane,shift,fast,functional,all,27,0,0,49,1978,4735,1532,47,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,1452,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,94,85,0,0,0,0
bvp_lane,shift,fast,functional,branch,27,0,0,49,1884,3198,1532,47,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,0,4,4115,5172,0,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,3980,5021,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,2,72,88,0,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,0,2,63,63,0,0,0,0
bvp_lane,shift,fast,macro,all,80,0,0,25,136,145,0,0,0,64
bvp_lane,shift,fast,macro,branch,80,0,0,25,136,145,0,0,0,64
bvp_lane,shift,slow,all,all,105,3,77,62,5945,9026,1745,1054,26,64
bvp_lane,shift,slow,all,self,0,0,0,0,0,1441,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,4092,5087,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,4,62,96,0,0,0,0
bvp_lane,shift,slow,all,branch,105,3,77,58,1791,2402,1745,1054,26,64
bvp_lane,shift,slow,functional,all,25,3,41,45,1705,3795,1706,1020,26,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,1441,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,101,77,0,0,0,0
bvp_lane,shift,slow,functional,branch,25,3,41,45,1604,2277,1706,1020,26,0
bvp_lane,shift,slow,scan_hop,all,0,0,1,8,4112,5169,1,0,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,3991,5010,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,4,62,96,0,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,1,4,59,63,1,0,0,0
bvp_lane,shift,slow,macro,all,80,0,35,9,128,62,38,34,0,64
bvp_lane,shift,slow,macro,branch,80,0,35,9,128,62,38,34,0,64
bvp_lane,shift,typical,all,all,105,0,1,91,6099,9650,1891,206,0,64
bvp_lane,shift,typical,all,self,0,0,0,0,0,1454,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,4079,5101,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,2,69,91,0,0,0,0
bvp_lane,shift,typical,all,branch,105,0,1,89,1951,3004,1891,206,0,64
bvp_lane,shift,typical,functional,all,25,0,1,53,1864,4361,1856,206,0,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,1454,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,99,80,0,0,0,0
bvp_lane,shift,typical,functional,branch,25,0,1,53,1765,2827,1856,206,0,0
bvp_lane,shift,typical,scan_hop,all,0,0,0,4,4117,5170,0,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,3980,5021,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,2,69,91,0,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,0,2,68,58,0,0,0,0
bvp_lane,shift,typical,macro,all,80,0,0,34,118,119,35,0,0,64
bvp_lane,shift,typical,macro,branch,80,0,0,34,118,119,35,0,0,64
