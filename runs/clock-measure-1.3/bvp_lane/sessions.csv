level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,9.13,19932,9332,1075
bvp_lane,final,func,slow,16.03,19932,9332,1075
bvp_lane,final,func,typical,10.52,19932,9332,1075
bvp_lane,cts,func,fast,0.83,19932,9332,1004
bvp_lane,final,shift,fast,9.13,19933,9332,1075
bvp_lane,final,shift,slow,16.03,19933,9332,1075
bvp_lane,final,shift,typical,10.52,19933,9332,1075
bvp_lane,cts,shift,fast,0.83,19933,9332,1004
