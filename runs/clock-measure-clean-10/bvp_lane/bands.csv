level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,53,0,0,0
bvp_lane,func,0,5,109,0,0,0
bvp_lane,func,5,10,110,5,0,0
bvp_lane,func,10,15,179,117,14,14
bvp_lane,func,15,20,1040,995,43,51
bvp_lane,func,20,inf,22583,21149,569,911
bvp_lane,shift,-inf,0,53,0,0,0
bvp_lane,shift,0,5,109,0,0,0
bvp_lane,shift,5,10,110,5,0,0
bvp_lane,shift,10,15,179,117,14,14
bvp_lane,shift,15,20,1040,995,43,51
bvp_lane,shift,20,inf,22584,21149,569,911
