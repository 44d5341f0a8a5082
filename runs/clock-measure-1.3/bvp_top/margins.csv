level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11263,-111.37,-36.47,-18.19,-4.11,-0.76,0.14,9.44,23.04,108.96,-2.70
bvp_top,func,final_minus_estimate,-,scan_in,3107,-20.71,-3.53,-2.36,-0.49,-0.08,0.23,0.86,1.84,13.22,-0.27
bvp_top,func,final_minus_estimate,-,data_in,3112,-28.92,-15.14,-7.61,-3.37,-0.85,0.01,3.25,14.11,23.37,-1.55
bvp_top,func,final_minus_estimate,-,macro,4740,-111.37,-51.40,-31.03,-9.40,-3.53,-0.50,8.69,40.58,108.96,-5.82
bvp_top,func,final_minus_estimate,-,port,303,-66.82,-23.87,-6.50,11.66,12.16,12.45,12.88,19.63,42.88,9.44
bvp_top,func,final_minus_estimate,-,from_port,1304,-111.37,-10.28,-7.68,-4.69,-2.86,-1.05,11.62,16.58,29.63,-2.02
bvp_top,func,final_minus_estimate,-,from_register,9959,-107.42,-37.26,-20.73,-3.87,-0.57,0.17,8.58,25.88,108.96,-2.79
bvp_top,func,flat_minus_level,top,all,6513,-0.24,-0.16,-0.10,-0.02,0.00,0.01,8.54,19.58,22.33,0.98
bvp_top,func,flat_minus_level,top,scan_in,3107,-0.24,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.04,-0.00
bvp_top,func,flat_minus_level,top,data_in,3112,-0.24,-0.18,-0.13,-0.05,-0.01,0.02,3.48,8.94,17.33,0.43
bvp_top,func,flat_minus_level,top,port,293,0.03,0.14,3.82,18.15,18.80,19.48,20.48,21.85,22.33,17.19
bvp_top,func,flat_minus_level,top,from_port,1293,-0.24,-0.20,-0.16,-0.10,-0.06,-0.03,0.05,0.18,7.21,-0.05
bvp_top,func,flat_minus_level,top,from_register,5220,-0.07,-0.03,-0.02,-0.01,0.00,0.01,14.43,19.73,22.33,1.23
bvp_top,shift,final_minus_estimate,-,all,11265,-111.37,-36.47,-18.23,-4.11,-0.76,0.14,9.43,23.04,108.96,-2.70
bvp_top,shift,final_minus_estimate,-,scan_in,3107,-20.71,-3.53,-2.36,-0.49,-0.08,0.23,0.86,1.84,13.22,-0.27
bvp_top,shift,final_minus_estimate,-,data_in,3112,-28.92,-15.14,-7.61,-3.37,-0.85,0.02,3.25,14.11,23.37,-1.55
bvp_top,shift,final_minus_estimate,-,macro,4740,-111.37,-51.40,-31.03,-9.40,-3.53,-0.50,8.69,40.58,108.96,-5.82
bvp_top,shift,final_minus_estimate,-,port,305,-66.82,-25.93,-7.72,11.65,12.16,12.45,12.88,19.50,42.88,9.26
bvp_top,shift,final_minus_estimate,-,from_port,1304,-111.37,-10.28,-7.68,-4.69,-2.86,-1.05,11.62,16.58,29.63,-2.02
bvp_top,shift,final_minus_estimate,-,from_register,9961,-107.42,-37.26,-20.75,-3.87,-0.57,0.17,8.58,25.88,108.96,-2.79
bvp_top,shift,flat_minus_level,top,all,6525,-0.24,-0.16,-0.10,-0.02,0.00,0.01,8.61,19.63,24.29,1.01
bvp_top,shift,flat_minus_level,top,scan_in,3107,-0.24,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,0.04,-0.00
bvp_top,shift,flat_minus_level,top,data_in,3112,-0.24,-0.18,-0.13,-0.05,-0.01,0.02,3.48,8.94,17.33,0.43
bvp_top,shift,flat_minus_level,top,port,305,0.03,0.14,3.82,18.13,18.80,19.50,20.70,22.44,24.29,17.21
bvp_top,shift,flat_minus_level,top,from_port,1293,-0.24,-0.20,-0.16,-0.10,-0.06,-0.03,0.05,0.18,7.21,-0.05
bvp_top,shift,flat_minus_level,top,from_register,5232,-0.07,-0.03,-0.02,-0.01,0.00,0.01,17.36,19.77,24.29,1.27
