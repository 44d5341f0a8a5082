level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,-3.94,24074,11409,878
bvp_lane,final,func,slow,12.42,24074,11409,878
bvp_lane,final,func,typical,3.68,24074,11409,878
bvp_lane,cts,func,fast,1.36,24074,11409,697
bvp_lane,final,shift,fast,-3.94,24075,11409,878
bvp_lane,final,shift,slow,12.42,24075,11409,878
bvp_lane,final,shift,typical,3.68,24075,11409,878
bvp_lane,cts,shift,fast,1.36,24075,11409,697
