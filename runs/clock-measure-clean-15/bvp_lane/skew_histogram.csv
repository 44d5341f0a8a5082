level,mode,corner,hop,share,<-40,-40..-30,-30..-20,-20..-10,-10..0,0..10,10..20,20..30,30..40,>=40
bvp_lane,func,fast,all,all,157,0,0,68,10085,14001,1119,0,0,64
bvp_lane,func,fast,all,self,0,0,0,0,0,620,0,0,0,0
bvp_lane,func,fast,all,leaf,0,0,0,0,5503,7105,0,0,0,0
bvp_lane,func,fast,all,clock_gate,0,0,0,2,174,183,5,0,0,0
bvp_lane,func,fast,all,branch,157,0,0,66,4408,6093,1114,0,0,64
bvp_lane,func,fast,functional,all,77,0,0,63,4311,6533,1106,0,0,0
bvp_lane,func,fast,functional,self,0,0,0,0,0,620,0,0,0,0
bvp_lane,func,fast,functional,leaf,0,0,0,0,102,80,0,0,0,0
bvp_lane,func,fast,functional,branch,77,0,0,63,4209,5833,1106,0,0,0
bvp_lane,func,fast,scan_hop,all,0,0,0,3,5651,7294,6,0,0,0
bvp_lane,func,fast,scan_hop,leaf,0,0,0,0,5401,7025,0,0,0,0
bvp_lane,func,fast,scan_hop,clock_gate,0,0,0,2,174,183,5,0,0,0
bvp_lane,func,fast,scan_hop,branch,0,0,0,1,76,86,1,0,0,0
bvp_lane,func,fast,macro,all,80,0,0,2,123,174,7,0,0,64
bvp_lane,func,fast,macro,branch,80,0,0,2,123,174,7,0,0,64
bvp_lane,func,slow,all,all,157,0,55,376,8480,12761,2925,672,0,64
bvp_lane,func,slow,all,self,0,0,0,0,0,546,0,0,0,0
bvp_lane,func,slow,all,leaf,0,0,0,0,5495,7112,0,0,0,0
bvp_lane,func,slow,all,clock_gate,0,0,0,10,164,180,10,0,0,0
bvp_lane,func,slow,all,branch,157,0,55,366,2821,4923,2915,672,0,64
bvp_lane,func,slow,functional,all,77,0,55,334,2765,5393,2792,670,0,0
bvp_lane,func,slow,functional,self,0,0,0,0,0,546,0,0,0,0
bvp_lane,func,slow,functional,leaf,0,0,0,0,104,77,0,0,0,0
bvp_lane,func,slow,functional,branch,77,0,55,334,2661,4770,2792,670,0,0
bvp_lane,func,slow,scan_hop,all,0,0,0,16,5630,7295,11,2,0,0
bvp_lane,func,slow,scan_hop,leaf,0,0,0,0,5391,7035,0,0,0,0
bvp_lane,func,slow,scan_hop,clock_gate,0,0,0,10,164,180,10,0,0,0
bvp_lane,func,slow,scan_hop,branch,0,0,0,6,75,80,1,2,0,0
bvp_lane,func,slow,macro,all,80,0,0,26,85,73,122,0,0,64
bvp_lane,func,slow,macro,branch,80,0,0,26,85,73,122,0,0,64
bvp_lane,func,typical,all,all,157,0,0,284,9041,14148,1776,23,0,64
bvp_lane,func,typical,all,self,0,0,0,0,0,595,0,0,0,0
bvp_lane,func,typical,all,leaf,0,0,0,0,5495,7114,0,0,0,0
bvp_lane,func,typical,all,clock_gate,0,0,0,6,169,184,5,0,0,0
bvp_lane,func,typical,all,branch,157,0,0,278,3377,6255,1771,23,0,64
bvp_lane,func,typical,functional,all,77,0,0,254,3316,6696,1723,23,0,0
bvp_lane,func,typical,functional,self,0,0,0,0,0,595,0,0,0,0
bvp_lane,func,typical,functional,leaf,0,0,0,0,105,78,0,0,0,0
bvp_lane,func,typical,functional,branch,77,0,0,254,3211,6023,1723,23,0,0
bvp_lane,func,typical,scan_hop,all,0,0,0,8,5636,7303,7,0,0,0
bvp_lane,func,typical,scan_hop,leaf,0,0,0,0,5390,7036,0,0,0,0
bvp_lane,func,typical,scan_hop,clock_gate,0,0,0,6,169,184,5,0,0,0
bvp_lane,func,typical,scan_hop,branch,0,0,0,2,77,83,2,0,0,0
bvp_lane,func,typical,macro,all,80,0,0,22,89,149,46,0,0,64
bvp_lane,func,typical,macro,branch,80,0,0,22,89,149,46,0,0,64
bvp_lane,shift,fast,all,all,157,0,0,68,10084,14002,1119,0,0,64
bvp_lane,shift,fast,all,self,0,0,0,0,0,622,0,0,0,0
bvp_lane,shift,fast,all,leaf,0,0,0,0,5503,7105,0,0,0,0
bvp_lane,shift,fast,all,clock_gate,0,0,0,2,174,183,5,0,0,0
bvp_lane,shift,fast,all,branch,157,0,0,66,4407,6092,1114,0,0,64
bvp_lane,shift,fast,functional,all,77,0,0,63,4310,6534,1106,0,0,0
bvp_lane,shift,fast,functional,self,0,0,0,0,0,622,0,0,0,0
bvp_lane,shift,fast,functional,leaf,0,0,0,0,102,80,0,0,0,0
bvp_lane,shift,fast,functional,branch,77,0,0,63,4208,5832,1106,0,0,0
bvp_lane,shift,fast,scan_hop,all,0,0,0,3,5651,7294,6,0,0,0
bvp_lane,shift,fast,scan_hop,leaf,0,0,0,0,5401,7025,0,0,0,0
bvp_lane,shift,fast,scan_hop,clock_gate,0,0,0,2,174,183,5,0,0,0
bvp_lane,shift,fast,scan_hop,branch,0,0,0,1,76,86,1,0,0,0
bvp_lane,shift,fast,macro,all,80,0,0,2,123,174,7,0,0,64
bvp_lane,shift,fast,macro,branch,80,0,0,2,123,174,7,0,0,64
bvp_lane,shift,slow,all,all,157,0,55,376,8480,12761,2925,672,0,64
bvp_lane,shift,slow,all,self,0,0,0,0,0,546,0,0,0,0
bvp_lane,shift,slow,all,leaf,0,0,0,0,5495,7112,0,0,0,0
bvp_lane,shift,slow,all,clock_gate,0,0,0,10,164,180,10,0,0,0
bvp_lane,shift,slow,all,branch,157,0,55,366,2821,4923,2915,672,0,64
bvp_lane,shift,slow,functional,all,77,0,55,334,2765,5393,2792,670,0,0
bvp_lane,shift,slow,functional,self,0,0,0,0,0,546,0,0,0,0
bvp_lane,shift,slow,functional,leaf,0,0,0,0,104,77,0,0,0,0
bvp_lane,shift,slow,functional,branch,77,0,55,334,2661,4770,2792,670,0,0
bvp_lane,shift,slow,scan_hop,all,0,0,0,16,5630,7295,11,2,0,0
bvp_lane,shift,slow,scan_hop,leaf,0,0,0,0,5391,7035,0,0,0,0
bvp_lane,shift,slow,scan_hop,clock_gate,0,0,0,10,164,180,10,0,0,0
bvp_lane,shift,slow,scan_hop,branch,0,0,0,6,75,80,1,2,0,0
bvp_lane,shift,slow,macro,all,80,0,0,26,85,73,122,0,0,64
bvp_lane,shift,slow,macro,branch,80,0,0,26,85,73,122,0,0,64
bvp_lane,shift,typical,all,all,157,0,0,284,9041,14148,1776,23,0,64
bvp_lane,shift,typical,all,self,0,0,0,0,0,597,0,0,0,0
bvp_lane,shift,typical,all,leaf,0,0,0,0,5495,7114,0,0,0,0
bvp_lane,shift,typical,all,clock_gate,0,0,0,6,169,184,5,0,0,0
bvp_lane,shift,typical,all,branch,157,0,0,278,3377,6253,1771,23,0,64
bvp_lane,shift,typical,functional,all,77,0,0,254,3316,6696,1723,23,0,0
bvp_lane,shift,typical,functional,self,0,0,0,0,0,597,0,0,0,0
bvp_lane,shift,typical,functional,leaf,0,0,0,0,105,78,0,0,0,0
bvp_lane,shift,typical,functional,branch,77,0,0,254,3211,6021,1723,23,0,0
bvp_lane,shift,typical,scan_hop,all,0,0,0,8,5636,7303,7,0,0,0
bvp_lane,shift,typical,scan_hop,leaf,0,0,0,0,5390,7036,0,0,0,0
bvp_lane,shift,typical,scan_hop,clock_gate,0,0,0,6,169,184,5,0,0,0
bvp_lane,shift,typical,scan_hop,branch,0,0,0,2,77,83,2,0,0,0
bvp_lane,shift,typical,macro,all,80,0,0,22,89,149,46,0,0,64
bvp_lane,shift,typical,macro,branch,80,0,0,22,89,149,46,0,0,64
