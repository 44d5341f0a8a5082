level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11273,-106.35,-33.36,-16.56,-2.98,-0.38,0.44,7.79,20.45,96.92,-1.89
bvp_top,func,final_minus_estimate,-,scan_in,3112,-7.83,-3.72,-2.49,-0.43,-0.04,0.26,0.80,1.73,21.13,-0.24
bvp_top,func,final_minus_estimate,-,data_in,3117,-24.08,-7.79,-4.65,-1.61,-0.35,0.44,12.23,16.68,21.54,0.31
bvp_top,func,final_minus_estimate,-,macro,4740,-106.35,-49.01,-28.01,-8.83,-2.69,1.77,8.57,35.83,96.92,-4.82
bvp_top,func,final_minus_estimate,-,port,303,-71.29,-44.81,-6.67,5.55,7.08,7.65,8.01,14.79,39.04,4.46
bvp_top,func,final_minus_estimate,-,from_port,1303,-106.35,-7.80,-5.26,-2.88,-1.16,5.33,15.67,18.85,40.66,1.25
bvp_top,func,final_minus_estimate,-,from_register,9970,-97.54,-33.95,-18.84,-3.00,-0.34,0.38,5.72,21.80,96.92,-2.30
bvp_top,func,flat_minus_level,top,all,6523,-1.14,-0.98,-0.92,-0.02,0.00,0.01,4.11,25.12,27.94,0.93
bvp_top,func,flat_minus_level,top,scan_in,3112,-1.14,-0.02,-0.02,-0.01,0.00,0.00,0.01,0.01,0.13,-0.00
bvp_top,func,flat_minus_level,top,data_in,3117,-1.09,-0.99,-0.95,-0.86,-0.01,0.02,0.28,7.65,17.01,-0.13
bvp_top,func,flat_minus_level,top,port,293,-0.15,0.01,0.03,23.81,24.41,25.04,26.14,27.85,27.94,22.06
bvp_top,func,flat_minus_level,top,from_port,1292,-1.14,-1.01,-0.98,-0.92,-0.88,-0.84,-0.68,0.37,6.41,-0.83
bvp_top,func,flat_minus_level,top,from_register,5231,-0.15,-0.03,-0.02,-0.01,0.00,0.01,11.49,25.25,27.94,1.36
bvp_top,shift,final_minus_estimate,-,all,11275,-106.35,-33.36,-16.55,-2.98,-0.38,0.44,7.79,20.45,96.92,-1.89
bvp_top,shift,final_minus_estimate,-,scan_in,3112,-7.83,-3.72,-2.49,-0.43,-0.04,0.26,0.80,1.73,21.13,-0.24
bvp_top,shift,final_minus_estimate,-,data_in,3117,-24.08,-7.79,-4.65,-1.61,-0.35,0.44,12.23,16.68,21.54,0.31
bvp_top,shift,final_minus_estimate,-,macro,4740,-106.35,-49.01,-28.01,-8.83,-2.69,1.77,8.57,35.83,96.92,-4.82
bvp_top,shift,final_minus_estimate,-,port,305,-71.29,-44.35,-7.05,5.47,7.06,7.65,8.01,14.76,39.04,4.39
bvp_top,shift,final_minus_estimate,-,from_port,1303,-106.35,-7.80,-5.26,-2.88,-1.16,5.33,15.67,18.85,40.66,1.25
bvp_top,shift,final_minus_estimate,-,from_register,9972,-97.54,-33.95,-18.83,-3.00,-0.34,0.38,5.71,21.80,96.92,-2.30
bvp_top,shift,flat_minus_level,top,all,6535,-1.14,-0.98,-0.92,-0.02,0.00,0.01,5.29,25.12,27.94,0.96
bvp_top,shift,flat_minus_level,top,scan_in,3112,-1.14,-0.02,-0.02,-0.01,0.00,0.00,0.01,0.01,0.13,-0.00
bvp_top,shift,flat_minus_level,top,data_in,3117,-1.09,-0.99,-0.95,-0.86,-0.01,0.02,0.28,7.65,17.01,-0.13
bvp_top,shift,flat_minus_level,top,port,305,-0.15,0.01,0.03,23.71,24.37,25.03,26.13,27.83,27.94,21.95
bvp_top,shift,flat_minus_level,top,from_port,1292,-1.14,-1.01,-0.98,-0.92,-0.88,-0.84,-0.68,0.37,6.41,-0.83
bvp_top,shift,flat_minus_level,top,from_register,5243,-0.15,-0.03,-0.02,-0.01,0.00,0.01,21.48,25.25,27.94,1.40
