level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_top,func,-inf,0,0,0,0,0
bvp_top,func,0,5,0,0,0,0
bvp_top,func,5,10,106,0,95,138
bvp_top,func,10,15,764,29,723,1142
bvp_top,func,15,20,801,412,389,579
bvp_top,func,20,inf,9602,9226,53,93
bvp_top,shift,-inf,0,0,0,0,0
bvp_top,shift,0,5,0,0,0,0
bvp_top,shift,5,10,106,0,95,138
bvp_top,shift,10,15,764,29,723,1142
bvp_top,shift,15,20,801,412,389,579
bvp_top,shift,20,inf,9604,9226,53,93
