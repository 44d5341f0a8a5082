level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11263,-107.25,-36.11,-16.27,-3.57,-0.71,0.18,3.02,10.73,58.75,-2.84
bvp_top,func,final_minus_estimate,-,scan_in,3107,-17.27,-3.46,-2.38,-0.79,-0.24,0.16,0.90,2.18,6.72,-0.40
bvp_top,func,final_minus_estimate,-,data_in,3112,-13.40,-8.07,-4.78,-1.55,-0.51,0.34,2.45,4.37,6.78,-0.76
bvp_top,func,final_minus_estimate,-,macro,4740,-107.25,-41.57,-31.21,-8.35,-3.73,-0.34,2.50,18.57,58.75,-6.38
bvp_top,func,final_minus_estimate,-,port,303,-66.63,-41.89,-8.58,9.62,9.99,10.32,10.82,11.00,16.15,6.20
bvp_top,func,final_minus_estimate,-,from_port,1304,-96.91,-10.03,-5.98,-2.60,-0.54,1.08,3.48,5.06,9.03,-1.14
bvp_top,func,final_minus_estimate,-,from_register,9959,-107.25,-36.66,-20.17,-3.75,-0.73,0.12,2.85,10.82,58.75,-3.06
bvp_top,func,flat_minus_level,top,all,6513,-1.35,-0.21,-0.13,-0.02,-0.01,0.01,8.57,33.37,33.73,1.54
bvp_top,func,flat_minus_level,top,scan_in,3107,-0.34,-0.05,-0.03,-0.01,0.00,0.00,0.01,0.02,0.23,-0.01
bvp_top,func,flat_minus_level,top,data_in,3112,-1.35,-0.23,-0.16,-0.08,-0.01,0.02,3.76,8.98,18.03,0.43
bvp_top,func,flat_minus_level,top,port,293,-0.05,-0.04,3.73,33.12,33.24,33.36,33.48,33.56,33.73,29.69
bvp_top,func,flat_minus_level,top,from_port,1293,-0.34,-0.25,-0.21,-0.13,-0.09,-0.06,0.10,0.45,7.12,-0.07
bvp_top,func,flat_minus_level,top,from_register,5220,-1.35,-0.05,-0.03,-0.01,0.00,0.01,10.51,33.39,33.73,1.93
bvp_top,shift,final_minus_estimate,-,all,11265,-107.25,-36.11,-16.30,-3.57,-0.71,0.18,3.00,10.73,58.75,-2.84
bvp_top,shift,final_minus_estimate,-,scan_in,3107,-17.27,-3.46,-2.38,-0.79,-0.24,0.16,0.90,2.18,6.72,-0.40
bvp_top,shift,final_minus_estimate,-,data_in,3112,-13.40,-8.07,-4.78,-1.55,-0.51,0.34,2.45,4.37,6.78,-0.76
bvp_top,shift,final_minus_estimate,-,macro,4740,-107.25,-41.57,-31.21,-8.35,-3.73,-0.34,2.50,18.57,58.75,-6.38
bvp_top,shift,final_minus_estimate,-,port,305,-66.63,-41.86,-9.21,9.61,9.99,10.32,10.82,11.00,16.15,6.05
bvp_top,shift,final_minus_estimate,-,from_port,1304,-96.91,-10.03,-5.98,-2.60,-0.54,1.08,3.48,5.06,9.03,-1.14
bvp_top,shift,final_minus_estimate,-,from_register,9961,-107.25,-36.66,-20.34,-3.75,-0.73,0.12,2.85,10.82,58.75,-3.06
bvp_top,shift,flat_minus_level,top,all,6525,-1.35,-0.21,-0.13,-0.02,-0.01,0.01,8.66,33.38,36.95,1.59
bvp_top,shift,flat_minus_level,top,scan_in,3107,-0.34,-0.05,-0.03,-0.01,0.00,0.00,0.01,0.02,0.23,-0.01
bvp_top,shift,flat_minus_level,top,data_in,3112,-1.35,-0.23,-0.16,-0.08,-0.01,0.02,3.76,8.98,18.03,0.42
bvp_top,shift,flat_minus_level,top,port,305,-0.05,-0.04,3.72,33.12,33.24,33.36,33.52,36.44,36.95,29.69
bvp_top,shift,flat_minus_level,top,from_port,1293,-0.34,-0.25,-0.21,-0.13,-0.09,-0.06,0.10,0.45,7.12,-0.07
bvp_top,shift,flat_minus_level,top,from_register,5232,-1.35,-0.05,-0.03,-0.01,0.00,0.01,32.96,33.40,36.95,2.00
