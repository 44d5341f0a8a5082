level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_top,final,func,fast,1.02,11263,3123,2035
bvp_top,final,func,slow,17.03,11263,3123,2035
bvp_top,final,func,typical,10.89,11263,3123,2035
bvp_top,cts,func,fast,9.83,11263,3123,2035
bvp_top,final,shift,fast,1.02,11265,3123,2035
bvp_top,final,shift,slow,17.03,11265,3123,2035
bvp_top,final,shift,typical,10.89,11265,3123,2035
bvp_top,cts,shift,fast,9.83,11265,3123,2035
