level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,2.48,27302,13039,831
bvp_lane,final,func,slow,10.47,27302,13039,831
bvp_lane,final,func,typical,18.57,27302,13039,831
bvp_lane,cts,func,fast,1.16,27302,13039,730
bvp_lane,final,shift,fast,2.48,27303,13039,831
bvp_lane,final,shift,slow,10.47,27303,13039,831
bvp_lane,final,shift,typical,18.57,27303,13039,831
bvp_lane,cts,shift,fast,1.16,27303,13039,730
