level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,9.65,25666,12219,948
bvp_lane,final,func,slow,18.22,25666,12219,948
bvp_lane,final,func,typical,8.40,25666,12219,948
bvp_lane,cts,func,fast,0.90,25666,12219,848
bvp_lane,final,shift,fast,9.65,25667,12219,948
bvp_lane,final,shift,slow,18.22,25667,12219,948
bvp_lane,final,shift,typical,8.40,25667,12219,948
bvp_lane,cts,shift,fast,0.90,25667,12219,848
