level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,7,7,0,0
bvp_lane,func,5,10,432,431,21,21
bvp_lane,func,10,15,1580,1576,420,443
bvp_lane,func,15,20,2254,2227,1434,1576
bvp_lane,func,20,inf,15659,13866,2045,3881
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,7,7,0,0
bvp_lane,shift,5,10,432,431,21,21
bvp_lane,shift,10,15,1579,1575,420,443
bvp_lane,shift,15,20,2255,2228,1434,1576
bvp_lane,shift,20,inf,15660,13866,2044,3879
