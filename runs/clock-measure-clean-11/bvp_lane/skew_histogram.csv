level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,72,1,5,182,8301,13673,1573,51,0,0
bvp_lane,func,fast,all,self,0,0,0,0,0,445,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,5073,6698,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,2,157,166,2,0,0,0
bvp_lane,func,fast,all,branch,72,1,5,180,3071,6364,1571,51,0,0
bvp_lane,func,fast,functional,all,72,1,4,89,2970,6529,1554,51,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,445,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,75,66,0,0,0,0
bvp_lane,func,fast,functional,branch,72,1,4,89,2895,6018,1554,51,0,0
bvp_lane,func,fast,scan_hop,all,0,0,1,4,5243,6887,3,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,4998,6632,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,2,157,166,2,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,1,2,88,89,1,0,0,0
bvp_lane,func,fast,macro,all,0,0,0,89,88,257,16,0,0,0
bvp_lane,func,fast,macro,branch,0,0,0,89,88,257,16,0,0,0
bvp_lane,func,slow,all,all,72,0,5,226,8108,11410,3251,740,39,0
bvp_lane,func,slow,all,self,0,0,0,0,0,499,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,5045,6720,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,4,154,163,6,0,0,0
bvp_lane,func,slow,all,branch,72,0,5,222,2909,4028,3245,740,39,0
bvp_lane,func,slow,functional,all,72,0,4,93,2846,4419,3051,739,39,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,499,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,72,63,0,0,0,0
bvp_lane,func,slow,functional,branch,72,0,4,93,2774,3857,3051,739,39,0
bvp_lane,func,slow,scan_hop,all,0,0,1,11,5212,6904,9,1,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,4973,6657,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,4,154,163,6,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,1,7,85,84,3,1,0,0
bvp_lane,func,slow,macro,all,0,0,0,122,50,87,191,0,0,0
bvp_lane,func,slow,macro,branch,0,0,0,122,50,87,191,0,0,0
bvp_lane,func,typical,all,all,73,0,5,193,8201,13179,2074,132,0,0
bvp_lane,func,typical,all,self,0,0,0,0,0,478,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,5069,6700,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,2,156,167,2,0,0,0
bvp_lane,func,typical,all,branch,73,0,5,191,2976,5834,2072,132,0,0
bvp_lane,func,typical,functional,all,73,0,4,100,2886,6020,2054,132,0,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,478,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,76,63,0,0,0,0
bvp_lane,func,typical,functional,branch,73,0,4,100,2810,5479,2054,132,0,0
bvp_lane,func,typical,scan_hop,all,0,0,1,4,5232,6897,4,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,4993,6637,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,2,156,167,2,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,1,2,83,93,2,0,0,0
bvp_lane,func,typical,macro,all,0,0,0,89,83,262,16,0,0,0
bvp_lane,func,typical,macro,branch,0,0,0,89,83,262,16,0,0,0
bvp_lane,shift,fast,all,all,72,1,5,182,8299,13675,1573,51,0,0
bvp_lane,shift,fast,all,self,0,0,0,0,0,448,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,5074,6698,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,2,157,166,2,0,0,0
bvp_lane,shift,fast,all,branch,72,1,5,180,3068,6363,1571,51,0,0
bvp_lane,shift,fast,functional,all,72,1,4,89,2968,6531,1554,51,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,448,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,76,66,0,0,0,0
bvp_lane,shift,fast,functional,branch,72,1,4,89,2892,6017,1554,51,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,1,4,5243,6887,3,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,4998,6632,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,2,157,166,2,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,1,2,88,89,1,0,0,0
bvp_lane,shift,fast,macro,all,0,0,0,89,88,257,16,0,0,0
bvp_lane,shift,fast,macro,branch,0,0,0,89,88,257,16,0,0,0
bvp_lane,shift,slow,all,all,72,0,5,225,8107,11412,3251,740,39,0
bvp_lane,shift,slow,all,self,0,0,0,0,0,501,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,5045,6720,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,4,154,163,6,0,0,0
bvp_lane,shift,slow,all,branch,72,0,5,221,2908,4028,3245,740,39,0
bvp_lane,shift,slow,functional,all,72,0,4,92,2845,4421,3051,739,39,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,501,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,72,63,0,0,0,0
bvp_lane,shift,slow,functional,branch,72,0,4,92,2773,3857,3051,739,39,0
bvp_lane,shift,slow,scan_hop,all,0,0,1,11,5212,6904,9,1,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,4973,6657,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,4,154,163,6,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,1,7,85,84,3,1,0,0
bvp_lane,shift,slow,macro,all,0,0,0,122,50,87,191,0,0,0
bvp_lane,shift,slow,macro,branch,0,0,0,122,50,87,191,0,0,0
bvp_lane,shift,typical,all,all,73,0,5,193,8199,13181,2074,132,0,0
bvp_lane,shift,typical,all,self,0,0,0,0,0,480,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,5069,6700,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,2,156,167,2,0,0,0
bvp_lane,shift,typical,all,branch,73,0,5,191,2974,5834,2072,132,0,0
bvp_lane,shift,typical,functional,all,73,0,4,100,2884,6022,2054,132,0,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,480,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,76,63,0,0,0,0
bvp_lane,shift,typical,functional,branch,73,0,4,100,2808,5479,2054,132,0,0
bvp_lane,shift,typical,scan_hop,all,0,0,1,4,5232,6897,4,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,4993,6637,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,2,156,167,2,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,1,2,83,93,2,0,0,0
bvp_lane,shift,typical,macro,all,0,0,0,89,83,262,16,0,0,0
bvp_lane,shift,typical,macro,branch,0,0,0,89,83,262,16,0,0,0
