level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_lane,func,-inf,0,0,0,0,0
bvp_lane,func,0,5,0,0,0,0
bvp_lane,func,5,10,1,0,0,0
bvp_lane,func,10,15,87,62,1,1
bvp_lane,func,15,20,419,327,30,34
bvp_lane,func,20,inf,19425,17720,768,1779
bvp_lane,shift,-inf,0,0,0,0,0
bvp_lane,shift,0,5,0,0,0,0
bvp_lane,shift,5,10,1,0,0,0
bvp_lane,shift,10,15,87,62,1,1
bvp_lane,shift,15,20,419,327,30,34
bvp_lane,shift,20,inf,19426,17720,767,1776
