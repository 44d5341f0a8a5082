level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,3.39,19932,9332,5864
bvp_lane,final,func,slow,16.69,19932,9332,5864
bvp_lane,final,func,typical,11.43,19932,9332,5864
bvp_lane,cts,func,fast,7.78,19932,9332,4714
bvp_lane,final,shift,fast,3.39,19933,9332,5864
bvp_lane,final,shift,slow,16.69,19933,9332,5864
bvp_lane,final,shift,typical,11.43,19933,9332,5864
bvp_lane,cts,shift,fast,7.78,19933,9332,4714
