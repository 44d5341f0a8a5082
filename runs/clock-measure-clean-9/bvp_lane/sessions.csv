level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_lane,final,func,fast,5.62,22406,10573,785
bvp_lane,final,func,slow,12.56,22406,10573,785
bvp_lane,final,func,typical,16.30,22406,10573,785
bvp_lane,cts,func,fast,0.91,22406,10573,683
bvp_lane,final,shift,fast,5.62,22407,10573,785
bvp_lane,final,shift,slow,12.56,22407,10573,785
bvp_lane,final,shift,typical,16.30,22407,10573,785
bvp_lane,cts,shift,fast,0.91,22407,10573,683
