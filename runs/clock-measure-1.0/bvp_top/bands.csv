level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,2,1,1,3
bvp_top,func,5,10,55,21,33,66
bvp_top,func,10,15,772,340,425,960
bvp_top,func,15,20,1491,945,617,1526
bvp_top,func,20,inf,8943,8349,367,1103
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,2,1,1,3
bvp_top,shift,5,10,55,21,33,66
bvp_top,shift,10,15,772,340,425,960
bvp_top,shift,15,20,1491,945,617,1526
bvp_top,shift,20,inf,8945,8349,367,1103
