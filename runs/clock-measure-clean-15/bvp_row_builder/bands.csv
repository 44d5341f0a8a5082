level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_row_builder,func,-inf,0,0,0,0,0
bvp_row_builder,func,0,5,2,0,2,7
bvp_row_builder,func,5,10,3,2,3,5
bvp_row_builder,func,10,15,562,153,166,215
bvp_row_builder,func,15,20,1687,681,818,998
bvp_row_builder,func,20,inf,20291,17712,1655,2877
bvp_row_builder,shift,-inf,0,0,0,0,0
bvp_row_builder,shift,0,5,2,0,2,7
bvp_row_builder,shift,5,10,3,2,3,5
bvp_row_builder,shift,10,15,562,153,166,215
bvp_row_builder,shift,15,20,1687,681,818,998
bvp_row_builder,shift,20,inf,20292,17712,1655,2877
