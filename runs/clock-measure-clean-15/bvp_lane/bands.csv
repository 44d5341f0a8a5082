level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,14,0,0,0
bvp_lane,func,5,10,43,8,0,0
bvp_lane,func,10,15,228,103,2,2
bvp_lane,func,15,20,752,631,32,37
bvp_lane,func,20,inf,26265,24752,469,819
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,14,0,0,0
bvp_lane,shift,5,10,43,8,0,0
bvp_lane,shift,10,15,228,103,2,2
bvp_lane,shift,15,20,752,631,32,37
bvp_lane,shift,20,inf,26266,24752,469,819
