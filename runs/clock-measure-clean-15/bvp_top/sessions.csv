level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,8.11,11273,3128,1134
bvp_top,final,func,slow,25.72,11273,3128,1134
bvp_top,final,func,typical,13.31,11273,3128,1134
bvp_top,cts,func,fast,0.54,11273,3128,1011
bvp_top,final,shift,fast,8.11,11275,3128,1134
bvp_top,final,shift,slow,25.72,11275,3128,1134
bvp_top,final,shift,typical,13.31,11275,3128,1134
bvp_top,cts,shift,fast,0.54,11275,3128,1011
