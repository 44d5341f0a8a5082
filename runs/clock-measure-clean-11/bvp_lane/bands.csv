level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,0,0,0,0
bvp_lane,func,5,10,3,3,0,0
bvp_lane,func,10,15,147,116,14,15
bvp_lane,func,15,20,580,524,57,70
bvp_lane,func,20,inf,24936,23215,552,984
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,0,0,0,0
bvp_lane,shift,5,10,3,3,0,0
bvp_lane,shift,10,15,147,116,14,15
bvp_lane,shift,15,20,580,524,57,70
bvp_lane,shift,20,inf,24937,23215,552,984
