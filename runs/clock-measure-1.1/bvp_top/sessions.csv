level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,8.85,11263,3123,1367
bvp_top,final,func,slow,25.68,11263,3123,1367
bvp_top,final,func,typical,15.16,11263,3123,1367
bvp_top,cts,func,fast,1.80,11263,3123,1328
bvp_top,final,shift,fast,8.85,11265,3123,1367
bvp_top,final,shift,slow,25.68,11265,3123,1367
bvp_top,final,shift,typical,15.16,11265,3123,1367
bvp_top,cts,shift,fast,1.80,11265,3123,1328
