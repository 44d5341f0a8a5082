level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,121,0,0,133,6589,12816,850,25,0,64
bvp_lane,func,fast,all,self,0,0,0,0,0,1462,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,4337,5862,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,2,133,152,6,0,0,0
bvp_lane,func,fast,all,branch,121,0,0,131,2119,5340,844,25,0,64
bvp_lane,func,fast,functional,all,41,0,0,130,2030,6557,841,25,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,1462,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,82,64,0,0,0,0
bvp_lane,func,fast,functional,branch,41,0,0,130,1948,5031,841,25,0,0
bvp_lane,func,fast,scan_hop,all,0,0,0,3,4480,6035,6,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,4255,5798,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,2,133,152,6,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,0,1,92,85,0,0,0,0
bvp_lane,func,fast,macro,all,80,0,0,0,79,224,3,0,0,64
bvp_lane,func,fast,macro,branch,80,0,0,0,79,224,3,0,0,64
bvp_lane,func,slow,all,all,121,0,226,218,6620,11379,1385,448,132,65
bvp_lane,func,slow,all,self,0,0,0,0,0,1385,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,4328,5872,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,8,131,140,13,1,0,0
bvp_lane,func,slow,all,branch,121,0,226,210,2161,3982,1372,447,132,65
bvp_lane,func,slow,functional,all,41,0,225,189,2113,5148,1325,446,132,1
bvp_lane,func,slow,functional,self,0,0,0,0,0,1385,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,85,62,0,0,0,0
bvp_lane,func,slow,functional,branch,41,0,225,189,2028,3701,1325,446,132,1
bvp_lane,func,slow,scan_hop,all,0,0,1,14,4453,6039,15,2,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,4243,5810,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,8,131,140,13,1,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,1,6,79,89,2,1,0,0
bvp_lane,func,slow,macro,all,80,0,0,15,54,192,45,0,0,64
bvp_lane,func,slow,macro,branch,80,0,0,15,54,192,45,0,0,64
bvp_lane,func,typical,all,all,121,0,0,322,6525,12264,1128,172,1,64
bvp_lane,func,typical,all,self,0,0,0,0,0,1428,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,4341,5860,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,2,139,143,9,0,0,0
bvp_lane,func,typical,all,branch,121,0,0,320,2045,4833,1119,172,1,64
bvp_lane,func,typical,functional,all,41,0,0,314,1973,6029,1093,172,1,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,1428,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,84,64,0,0,0,0
bvp_lane,func,typical,functional,branch,41,0,0,314,1889,4537,1093,172,1,0
bvp_lane,func,typical,scan_hop,all,0,0,0,4,4485,6025,10,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,4257,5796,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,2,139,143,9,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,0,2,89,86,1,0,0,0
bvp_lane,func,typical,macro,all,80,0,0,4,67,210,25,0,0,64
bvp_lane,func,typical,macro,branch,80,0,0,4,67,210,25,0,0,64
bvp_lane,shift,fast,all,all,121,0,0,133,6588,12817,850,25,0,64
bvp_lane,shift,fast,all,self,0,0,0,0,0,1462,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,4337,5862,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,2,133,152,6,0,0,0
bvp_lane,shift,fast,all,branch,121,0,0,131,2118,5341,844,25,0,64
bvp_lane,shift,fast,functional,all,41,0,0,130,2029,6558,841,25,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,1462,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,82,64,0,0,0,0
bvp_lane,shift,fast,functional,branch,41,0,0,130,1947,5032,841,25,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,0,3,4480,6035,6,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,4255,5798,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,2,133,152,6,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,0,1,92,85,0,0,0,0
bvp_lane,shift,fast,macro,all,80,0,0,0,79,224,3,0,0,64
bvp_lane,shift,fast,macro,branch,80,0,0,0,79,224,3,0,0,64
bvp_lane,shift,slow,all,all,121,0,226,218,6620,11379,1385,448,132,65
bvp_lane,shift,slow,all,self,0,0,0,0,0,1385,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,4328,5872,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,8,131,140,13,1,0,0
bvp_lane,shift,slow,all,branch,121,0,226,210,2161,3982,1372,447,132,65
bvp_lane,shift,slow,functional,all,41,0,225,189,2113,5148,1325,446,132,1
bvp_lane,shift,slow,functional,self,0,0,0,0,0,1385,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,85,62,0,0,0,0
bvp_lane,shift,slow,functional,branch,41,0,225,189,2028,3701,1325,446,132,1
bvp_lane,shift,slow,scan_hop,all,0,0,1,14,4453,6039,15,2,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,4243,5810,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,8,131,140,13,1,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,1,6,79,89,2,1,0,0
bvp_lane,shift,slow,macro,all,80,0,0,15,54,192,45,0,0,64
bvp_lane,shift,slow,macro,branch,80,0,0,15,54,192,45,0,0,64
bvp_lane,shift,typical,all,all,121,0,0,322,6525,12264,1128,172,1,64
bvp_lane,shift,typical,all,self,0,0,0,0,0,1428,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,4341,5860,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,2,139,143,9,0,0,0
bvp_lane,shift,typical,all,branch,121,0,0,320,2045,4833,1119,172,1,64
bvp_lane,shift,typical,functional,all,41,0,0,314,1973,6029,1093,172,1,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,1428,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,84,64,0,0,0,0
bvp_lane,shift,typical,functional,branch,41,0,0,314,1889,4537,1093,172,1,0
bvp_lane,shift,typical,scan_hop,all,0,0,0,4,4485,6025,10,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,4257,5796,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,2,139,143,9,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,0,2,89,86,1,0,0,0
bvp_lane,shift,typical,macro,all,80,0,0,4,67,210,25,0,0,64
bvp_lane,shift,typical,macro,branch,80,0,0,4,67,210,25,0,0,64
