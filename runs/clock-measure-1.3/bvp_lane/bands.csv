level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,0,0,0,0
bvp_lane,func,5,10,5,5,0,0
bvp_lane,func,10,15,131,80,22,24
bvp_lane,func,15,20,685,293,282,514
bvp_lane,func,20,inf,19111,17745,308,549
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,0,0,0,0
bvp_lane,shift,5,10,5,5,0,0
bvp_lane,shift,10,15,131,80,22,24
bvp_lane,shift,15,20,685,293,282,514
bvp_lane,shift,20,inf,19112,17745,308,549
