level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_row_builder,final,func,fast,-0.24,19285,9116,2600
bvp_row_builder,final,func,slow,20.28,19285,9116,2600
bvp_row_builder,final,func,typical,7.67,19285,9116,2600
bvp_row_builder,cts,func,fast,-1.52,19285,9116,2154
bvp_row_builder,final,shift,fast,-0.24,19286,9116,2600
bvp_row_builder,final,shift,slow,20.28,19286,9116,2600
bvp_row_builder,final,shift,typical,7.67,19286,9116,2600
bvp_row_builder,cts,shift,fast,-1.52,19286,9116,2154
