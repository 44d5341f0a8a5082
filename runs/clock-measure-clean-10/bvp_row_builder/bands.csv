level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_row_builder,func,-inf,0,1,0,1,3
bvp_row_builder,func,0,5,2,0,2,6
bvp_row_builder,func,5,10,655,2,513,996
bvp_row_builder,func,10,15,780,189,413,692
bvp_row_builder,func,15,20,1033,593,362,650
bvp_row_builder,func,20,inf,16814,15515,307,569
bvp_row_builder,shift,-inf,0,1,0,1,3
bvp_row_builder,shift,0,5,2,0,2,6
bvp_row_builder,shift,5,10,655,2,513,996
bvp_row_builder,shift,10,15,780,189,413,692
bvp_row_builder,shift,15,20,1032,592,362,650
bvp_row_builder,shift,20,inf,16816,15516,307,569
