level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_row_builder,func,-inf,0,0,0,0,0
bvp_row_builder,func,0,5,0,0,0,0
bvp_row_builder,func,5,10,160,116,40,67
bvp_row_builder,func,10,15,1340,881,592,1138
bvp_row_builder,func,15,20,2044,1675,1104,1633
bvp_row_builder,func,20,inf,15741,13552,3128,7120
bvp_row_builder,shift,-inf,0,0,0,0,0
bvp_row_builder,shift,0,5,0,0,0,0
bvp_row_builder,shift,5,10,159,116,39,66
bvp_row_builder,shift,10,15,1340,881,592,1138
bvp_row_builder,shift,15,20,2038,1674,1098,1618
bvp_row_builder,shift,20,inf,15749,13553,3134,7131
