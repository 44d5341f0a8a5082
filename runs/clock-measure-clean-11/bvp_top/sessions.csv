level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,8.41,11273,3128,1290
bvp_top,final,func,slow,28.72,11273,3128,1290
bvp_top,final,func,typical,13.97,11273,3128,1290
bvp_top,cts,func,fast,3.21,11273,3128,1223
bvp_top,final,shift,fast,8.41,11275,3128,1290
bvp_top,final,shift,slow,28.72,11275,3128,1290
bvp_top,final,shift,typical,13.97,11275,3128,1290
bvp_top,cts,shift,fast,3.21,11275,3128,1223
