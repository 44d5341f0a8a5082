level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,68,1,57,85
bvp_top,func,10,15,717,22,674,1129
bvp_top,func,15,20,904,428,473,844
bvp_top,func,20,inf,9584,9215,44,82
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,68,1,57,85
bvp_top,shift,10,15,717,22,674,1129
bvp_top,shift,15,20,904,428,473,844
bvp_top,shift,20,inf,9586,9215,44,82
