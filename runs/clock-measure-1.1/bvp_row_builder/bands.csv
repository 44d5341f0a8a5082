level,mode,slack_from_ps,slack_below_ps,endpoints,register_pairs,with_hold_buffers,hold_buffers
bvp_row_builder,func,-inf,0,0,0,0,0
bvp_row_builder,func,0,5,235,0,170,313
bvp_row_builder,func,5,10,919,38,676,1425
bvp_row_builder,func,10,15,1024,179,680,1284
bvp_row_builder,func,15,20,1093,594,457,1009
bvp_row_builder,func,20,inf,16014,15077,443,882
bvp_row_builder,shift,-inf,0,0,0,0,0
bvp_row_builder,shift,0,5,235,0,170,313
bvp_row_builder,shift,5,10,918,38,675,1422
bvp_row_builder,shift,10,15,1022,179,678,1278
bvp_row_builder,shift,15,20,1090,594,454,1000
bvp_row_builder,shift,20,inf,16021,15077,448,897
