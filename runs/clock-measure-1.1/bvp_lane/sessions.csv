level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,8.68,19932,9332,1724
bvp_lane,final,func,slow,6.48,19932,9332,1724
bvp_lane,final,func,typical,-2.18,19932,9332,1724
bvp_lane,cts,func,fast,1.19,19932,9332,1633
bvp_lane,final,shift,fast,8.68,19933,9332,1724
bvp_lane,final,shift,slow,6.48,19933,9332,1724
bvp_lane,final,shift,typical,-2.18,19933,9332,1724
bvp_lane,cts,shift,fast,1.19,19933,9332,1633
