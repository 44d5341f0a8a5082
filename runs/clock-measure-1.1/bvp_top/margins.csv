level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11263,-101.64,-35.06,-15.46,-4.76,-0.67,0.28,7.66,23.56,76.75,-2.48
bvp_top,func,final_minus_estimate,-,scan_in,3107,-15.95,-3.68,-2.42,-0.44,-0.05,0.26,0.90,1.87,20.38,-0.25
bvp_top,func,final_minus_estimate,-,data_in,3112,-25.55,-12.39,-7.49,-3.51,-0.87,0.05,1.36,12.11,21.65,-1.77
bvp_top,func,final_minus_estimate,-,macro,4740,-101.64,-42.65,-29.17,-7.47,-4.55,0.77,11.70,40.09,76.75,-4.95
bvp_top,func,final_minus_estimate,-,port,303,-70.63,-15.65,-4.74,7.64,7.89,8.30,8.69,12.80,36.78,6.01
bvp_top,func,final_minus_estimate,-,from_port,1304,-101.64,-10.93,-8.09,-5.33,-3.60,-1.92,1.23,15.01,19.57,-3.48
bvp_top,func,final_minus_estimate,-,from_register,9959,-89.35,-35.54,-17.92,-4.55,-0.42,0.35,7.70,25.13,76.75,-2.35
bvp_top,func,flat_minus_level,top,all,6513,-0.58,-0.14,-0.08,-0.02,0.00,0.01,8.26,36.97,37.15,1.66
bvp_top,func,flat_minus_level,top,scan_in,3107,-0.30,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.03,-0.01
bvp_top,func,flat_minus_level,top,data_in,3112,-0.58,-0.16,-0.11,-0.03,-0.01,0.02,2.50,8.63,17.45,0.38
bvp_top,func,flat_minus_level,top,port,293,0.22,0.45,0.47,36.72,36.84,36.96,37.08,37.14,37.15,32.89
bvp_top,func,flat_minus_level,top,from_port,1293,-0.30,-0.19,-0.14,-0.08,-0.04,-0.01,0.03,0.10,7.21,-0.03
bvp_top,func,flat_minus_level,top,from_register,5220,-0.58,-0.03,-0.03,-0.01,0.00,0.01,12.89,36.98,37.15,2.08
bvp_top,shift,final_minus_estimate,-,all,11265,-101.64,-35.10,-15.49,-4.76,-0.67,0.28,7.66,23.56,76.75,-2.49
bvp_top,shift,final_minus_estimate,-,scan_in,3107,-15.95,-3.68,-2.42,-0.44,-0.05,0.26,0.90,1.87,20.38,-0.25
bvp_top,shift,final_minus_estimate,-,data_in,3112,-25.55,-12.39,-7.49,-3.51,-0.88,0.05,1.36,12.11,21.65,-1.77
bvp_top,shift,final_minus_estimate,-,macro,4740,-101.64,-42.65,-29.17,-7.47,-4.55,0.77,11.70,40.09,76.75,-4.95
bvp_top,shift,final_minus_estimate,-,port,305,-70.63,-27.94,-5.13,7.62,7.89,8.29,8.68,12.76,36.78,5.78
bvp_top,shift,final_minus_estimate,-,from_port,1304,-101.64,-10.93,-8.09,-5.33,-3.60,-1.92,1.23,15.01,19.57,-3.48
bvp_top,shift,final_minus_estimate,-,from_register,9961,-89.35,-35.64,-18.04,-4.55,-0.42,0.35,7.70,25.12,76.75,-2.36
bvp_top,shift,flat_minus_level,top,all,6525,-0.58,-0.14,-0.08,-0.02,0.00,0.01,8.33,36.97,39.82,1.71
bvp_top,shift,flat_minus_level,top,scan_in,3107,-0.30,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.03,-0.01
bvp_top,shift,flat_minus_level,top,data_in,3112,-0.58,-0.16,-0.11,-0.03,-0.01,0.02,2.50,8.63,17.45,0.37
bvp_top,shift,flat_minus_level,top,port,305,0.22,0.45,0.47,36.72,36.84,36.97,37.13,39.50,39.82,32.84
bvp_top,shift,flat_minus_level,top,from_port,1293,-0.30,-0.19,-0.14,-0.08,-0.04,-0.01,0.03,0.10,7.21,-0.03
bvp_top,shift,flat_minus_level,top,from_register,5232,-0.58,-0.03,-0.03,-0.01,0.00,0.01,36.48,36.99,39.82,2.14
