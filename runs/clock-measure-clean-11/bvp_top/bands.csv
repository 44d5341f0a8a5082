level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,11,0,0,0
bvp_top,func,10,15,439,19,407,748
bvp_top,func,15,20,1063,428,628,1232
bvp_top,func,20,inf,9760,9219,215,497
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,11,0,0,0
bvp_top,shift,10,15,439,19,407,748
bvp_top,shift,15,20,1063,428,628,1232
bvp_top,shift,20,inf,9762,9219,215,497
