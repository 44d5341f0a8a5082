level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11273,-100.29,-40.30,-20.79,-3.34,-0.57,0.22,9.16,16.60,67.79,-3.04
bvp_top,func,final_minus_estimate,-,scan_in,3112,-12.57,-3.55,-2.20,-0.46,-0.06,0.23,0.74,1.60,13.78,-0.25
bvp_top,func,final_minus_estimate,-,data_in,3117,-26.03,-8.32,-4.48,-1.29,-0.33,0.41,9.60,16.45,22.32,-0.06
bvp_top,func,final_minus_estimate,-,macro,4740,-100.29,-57.14,-31.94,-12.83,-3.48,-0.64,2.65,26.75,67.79,-7.61
bvp_top,func,final_minus_estimate,-,port,303,-63.49,-24.54,-5.16,10.11,12.06,12.43,12.75,13.72,46.34,8.99
bvp_top,func,final_minus_estimate,-,from_port,1304,-100.29,-6.88,-5.14,-2.64,-0.77,1.26,13.45,19.01,50.66,0.44
bvp_top,func,final_minus_estimate,-,from_register,9969,-93.37,-41.34,-22.34,-3.47,-0.56,0.19,2.80,13.95,67.79,-3.50
bvp_top,func,flat_minus_level,top,all,6523,-0.30,-0.14,-0.08,-0.02,0.00,0.01,6.11,20.26,23.28,0.93
bvp_top,func,flat_minus_level,top,scan_in,3112,-0.26,-0.02,-0.02,-0.01,0.00,0.00,0.01,0.01,0.10,-0.00
bvp_top,func,flat_minus_level,top,data_in,3117,-0.30,-0.17,-0.10,-0.03,-0.01,0.03,0.32,7.73,11.22,0.25
bvp_top,func,flat_minus_level,top,port,293,-0.12,-0.01,3.84,19.22,19.73,20.20,21.13,22.16,23.28,17.99
bvp_top,func,flat_minus_level,top,from_port,1293,-0.30,-0.20,-0.14,-0.08,-0.05,-0.01,0.16,0.31,6.87,-0.03
bvp_top,func,flat_minus_level,top,from_register,5230,-0.12,-0.03,-0.02,-0.01,0.00,0.01,9.48,20.40,23.28,1.16
bvp_top,shift,final_minus_estimate,-,all,11275,-100.29,-40.30,-20.79,-3.34,-0.57,0.22,9.16,16.60,67.79,-3.04
bvp_top,shift,final_minus_estimate,-,scan_in,3112,-12.57,-3.55,-2.20,-0.46,-0.06,0.23,0.74,1.60,13.78,-0.25
bvp_top,shift,final_minus_estimate,-,data_in,3117,-26.03,-8.32,-4.48,-1.29,-0.33,0.41,9.60,16.45,22.32,-0.06
bvp_top,shift,final_minus_estimate,-,macro,4740,-100.29,-57.14,-31.94,-12.83,-3.48,-0.64,2.65,26.75,67.79,-7.61
bvp_top,shift,final_minus_estimate,-,port,305,-63.49,-24.47,-5.23,10.10,12.06,12.42,12.75,13.71,46.34,8.86
bvp_top,shift,final_minus_estimate,-,from_port,1304,-100.29,-6.88,-5.14,-2.64,-0.77,1.26,13.45,19.01,50.66,0.44
bvp_top,shift,final_minus_estimate,-,from_register,9971,-93.37,-41.34,-22.33,-3.48,-0.56,0.19,2.79,13.95,67.79,-3.50
bvp_top,shift,flat_minus_level,top,all,6535,-0.30,-0.14,-0.08,-0.02,0.00,0.01,7.36,20.33,24.29,0.96
bvp_top,shift,flat_minus_level,top,scan_in,3112,-0.26,-0.02,-0.02,-0.01,0.00,0.00,0.01,0.01,0.10,-0.00
bvp_top,shift,flat_minus_level,top,data_in,3117,-0.30,-0.17,-0.10,-0.03,-0.01,0.03,0.32,7.73,11.22,0.25
bvp_top,shift,flat_minus_level,top,port,305,-0.12,-0.01,3.84,19.19,19.73,20.21,21.47,23.38,24.29,18.01
bvp_top,shift,flat_minus_level,top,from_port,1293,-0.30,-0.20,-0.14,-0.08,-0.05,-0.01,0.16,0.31,6.87,-0.03
bvp_top,shift,flat_minus_level,top,from_register,5242,-0.12,-0.03,-0.02,-0.01,0.00,0.01,18.34,20.46,24.29,1.20
