level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,8.32,11263,3123,1176
bvp_top,final,func,slow,27.55,11263,3123,1176
bvp_top,final,func,typical,13.60,11263,3123,1176
bvp_top,cts,func,fast,2.35,11263,3123,1085
bvp_top,final,shift,fast,8.32,11265,3123,1176
bvp_top,final,shift,slow,27.55,11265,3123,1176
bvp_top,final,shift,typical,13.60,11265,3123,1176
bvp_top,cts,shift,fast,2.35,11265,3123,1085
