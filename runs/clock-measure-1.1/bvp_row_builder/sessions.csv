level,stage,mode,corner,hold_wns_ps,endpoints,clock_pins,hold_buffers
bvp_row_builder,final,func,fast,3.17,19285,9116,4474
bvp_row_builder,final,func,slow,18.79,19285,9116,4474
bvp_row_builder,final,func,typical,6.58,19285,9116,4474
bvp_row_builder,cts,func,fast,-1.49,19285,9116,4104
bvp_row_builder,final,shift,fast,3.17,19286,9116,4474
bvp_row_builder,final,shift,slow,18.79,19286,9116,4474
bvp_row_builder,final,shift,typical,6.58,19286,9116,4474
bvp_row_builder,cts,shift,fast,-1.49,19286,9116,4104
