level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,31,1,12,21
bvp_top,func,10,15,494,19,471,950
bvp_top,func,15,20,1121,392,727,1599
bvp_top,func,20,inf,9617,9244,51,120
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,31,1,12,21
bvp_top,shift,10,15,494,19,471,950
bvp_top,shift,15,20,1121,392,727,1599
bvp_top,shift,20,inf,9619,9244,51,120
