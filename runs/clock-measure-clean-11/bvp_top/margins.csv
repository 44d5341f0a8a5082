level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11273,-108.80,-33.94,-18.53,-3.08,-0.37,0.35,4.78,19.66,94.56,-2.62
bvp_top,func,final_minus_estimate,-,scan_in,3112,-13.19,-3.68,-2.26,-0.43,-0.04,0.25,0.87,1.92,13.19,-0.21
bvp_top,func,final_minus_estimate,-,data_in,3117,-22.61,-10.19,-5.11,-1.71,-0.40,0.33,3.04,12.57,21.40,-0.63
bvp_top,func,final_minus_estimate,-,macro,4740,-108.80,-52.77,-27.92,-12.23,-2.64,0.42,3.97,38.39,94.56,-6.02
bvp_top,func,final_minus_estimate,-,port,303,-94.75,-35.81,-5.72,5.28,8.31,8.75,9.11,14.44,47.35,5.48
bvp_top,func,final_minus_estimate,-,from_port,1304,-105.60,-8.77,-5.74,-3.27,-1.47,0.39,10.34,17.81,41.66,-1.03
bvp_top,func,final_minus_estimate,-,from_register,9969,-108.80,-34.75,-19.68,-2.99,-0.31,0.35,3.93,20.89,94.56,-2.83
bvp_top,func,flat_minus_level,top,all,6523,-1.49,-1.36,-1.29,-0.02,0.00,0.01,4.24,18.42,22.33,0.60
bvp_top,func,flat_minus_level,top,scan_in,3112,-1.49,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.06,-0.00
bvp_top,func,flat_minus_level,top,data_in,3117,-1.44,-1.38,-1.32,-1.24,-0.02,0.02,0.29,7.66,9.74,-0.27
bvp_top,func,flat_minus_level,top,port,293,0.01,0.10,3.90,17.34,17.87,18.35,19.35,20.47,22.33,16.33
bvp_top,func,flat_minus_level,top,from_port,1293,-1.49,-1.40,-1.36,-1.29,-1.25,-1.22,-1.07,0.17,5.75,-1.20
bvp_top,func,flat_minus_level,top,from_register,5230,-0.07,-0.03,-0.02,-0.01,0.00,0.01,9.16,18.54,22.33,1.05
bvp_top,shift,final_minus_estimate,-,all,11275,-108.80,-33.94,-18.52,-3.09,-0.37,0.35,4.78,19.66,94.56,-2.62
bvp_top,shift,final_minus_estimate,-,scan_in,3112,-13.19,-3.68,-2.26,-0.43,-0.04,0.25,0.87,1.92,13.19,-0.21
bvp_top,shift,final_minus_estimate,-,data_in,3117,-22.61,-10.19,-5.11,-1.71,-0.40,0.33,3.04,12.57,21.40,-0.63
bvp_top,shift,final_minus_estimate,-,macro,4740,-108.80,-52.77,-27.92,-12.23,-2.64,0.42,3.97,38.39,94.56,-6.02
bvp_top,shift,final_minus_estimate,-,port,305,-94.75,-35.34,-5.93,5.20,8.30,8.74,9.11,14.40,47.35,5.40
bvp_top,shift,final_minus_estimate,-,from_port,1304,-105.60,-8.77,-5.74,-3.27,-1.47,0.39,10.34,17.81,41.66,-1.03
bvp_top,shift,final_minus_estimate,-,from_register,9971,-108.80,-34.74,-19.68,-2.99,-0.31,0.35,3.93,20.88,94.56,-2.83
bvp_top,shift,flat_minus_level,top,all,6535,-1.49,-1.36,-1.29,-0.02,0.00,0.01,5.34,18.48,26.92,0.64
bvp_top,shift,flat_minus_level,top,scan_in,3112,-1.49,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.06,-0.00
bvp_top,shift,flat_minus_level,top,data_in,3117,-1.44,-1.38,-1.32,-1.24,-0.02,0.02,0.29,7.66,9.74,-0.27
bvp_top,shift,flat_minus_level,top,port,305,0.01,0.10,3.90,17.34,17.88,18.39,19.67,25.34,26.92,16.44
bvp_top,shift,flat_minus_level,top,from_port,1293,-1.49,-1.40,-1.36,-1.29,-1.25,-1.22,-1.07,0.17,5.75,-1.20
bvp_top,shift,flat_minus_level,top,from_register,5242,-0.07,-0.03,-0.02,-0.01,0.00,0.01,16.58,18.64,26.92,1.09
