level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,6.99,11273,3128,1125
bvp_top,final,func,slow,23.91,11273,3128,1125
bvp_top,final,func,typical,15.24,11273,3128,1125
bvp_top,cts,func,fast,0.26,11273,3128,1002
bvp_top,final,shift,fast,6.99,11275,3128,1125
bvp_top,final,shift,slow,23.91,11275,3128,1125
bvp_top,final,shift,typical,15.24,11275,3128,1125
bvp_top,cts,shift,fast,0.26,11275,3128,1002
