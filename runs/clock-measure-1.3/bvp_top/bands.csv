level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,81,0,68,118
bvp_top,func,10,15,798,11,766,1415
bvp_top,func,15,20,815,429,386,684
bvp_top,func,20,inf,9569,9216,31,55
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,81,0,68,118
bvp_top,shift,10,15,798,11,766,1415
bvp_top,shift,15,20,815,429,386,684
bvp_top,shift,20,inf,9571,9216,31,55
