level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,0,0,0,0
bvp_lane,func,5,10,60,1,0,0
bvp_lane,func,10,15,211,73,2,3
bvp_lane,func,15,20,624,524,47,76
bvp_lane,func,20,inf,21511,20000,479,798
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,0,0,0,0
bvp_lane,shift,5,10,60,1,0,0
bvp_lane,shift,10,15,211,73,2,3
bvp_lane,shift,15,20,624,524,47,76
bvp_lane,shift,20,inf,21512,20000,479,798
