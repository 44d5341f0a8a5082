level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_row_builder,final,func,fast,4.61,22545,10748,3098
bvp_row_builder,final,func,slow,7.37,22545,10748,3098
bvp_row_builder,final,func,typical,13.31,22545,10748,3098
bvp_row_builder,cts,func,fast,0.20,22545,10748,2087
bvp_row_builder,final,shift,fast,4.61,22546,10748,3098
bvp_row_builder,final,shift,slow,7.37,22546,10748,3098
bvp_row_builder,final,shift,typical,13.31,22546,10748,3098
bvp_row_builder,cts,shift,fast,0.20,22546,10748,2087
