level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_row_builder,final,func,fast,5.51,19285,9116,8920
bvp_row_builder,final,func,slow,3.06,19285,9116,8920
bvp_row_builder,final,func,typical,10.67,19285,9116,8920
bvp_row_builder,cts,func,fast,6.76,19285,9116,6601
bvp_row_builder,final,shift,fast,5.51,19286,9116,8920
bvp_row_builder,final,shift,slow,3.06,19286,9116,8920
bvp_row_builder,final,shift,typical,10.67,19286,9116,8920
bvp_row_builder,cts,shift,fast,6.76,19286,9116,6601
