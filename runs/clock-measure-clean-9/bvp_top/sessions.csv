level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,8.56,11273,3128,1037
bvp_top,final,func,slow,25.98,11273,3128,1037
bvp_top,final,func,typical,15.25,11273,3128,1037
bvp_top,cts,func,fast,1.12,11273,3128,830
bvp_top,final,shift,fast,8.56,11275,3128,1037
bvp_top,final,shift,slow,25.98,11275,3128,1037
bvp_top,final,shift,typical,15.25,11275,3128,1037
bvp_top,cts,shift,fast,1.12,11275,3128,830
