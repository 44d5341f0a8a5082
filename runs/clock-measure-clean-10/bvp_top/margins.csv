level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,final_minus_estimate,-,all,11273,-114.56,-32.80,-16.37,-2.97,-0.54,0.22,6.14,22.34,98.97,-2.27
bvp_top,func,final_minus_estimate,-,scan_in,3112,-25.80,-3.67,-2.16,-0.47,-0.08,0.21,0.72,1.65,11.81,-0.28
bvp_top,func,final_minus_estimate,-,data_in,3117,-22.97,-9.30,-6.29,-3.03,-0.70,0.12,7.66,15.03,19.99,-1.00
bvp_top,func,final_minus_estimate,-,macro,4740,-114.56,-56.58,-26.52,-8.59,-2.01,0.07,7.10,38.74,98.97,-4.79
bvp_top,func,final_minus_estimate,-,port,303,-70.13,-21.66,-5.75,3.74,6.13,6.71,7.09,28.89,44.87,3.65
bvp_top,func,final_minus_estimate,-,from_port,1304,-100.83,-9.49,-7.30,-5.02,-3.13,-1.29,13.64,16.06,19.99,-1.87
bvp_top,func,final_minus_estimate,-,from_register,9969,-114.56,-33.76,-18.07,-2.29,-0.43,0.24,4.12,25.56,98.97,-2.32
bvp_top,func,flat_minus_level,top,all,6523,-0.39,-0.04,-0.02,-0.01,0.00,1.84,5.08,23.89,26.97,1.44
bvp_top,func,flat_minus_level,top,scan_in,3112,-0.39,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,1.78,-0.00
bvp_top,func,flat_minus_level,top,data_in,3117,-0.34,-0.21,-0.02,0.00,0.16,2.01,2.10,7.72,10.47,1.04
bvp_top,func,flat_minus_level,top,port,293,0.38,0.67,0.70,22.61,23.26,23.83,24.94,25.92,26.97,21.07
bvp_top,func,flat_minus_level,top,from_port,1293,-0.39,-0.28,1.88,1.98,2.01,2.05,2.09,2.19,9.27,1.94
bvp_top,func,flat_minus_level,top,from_register,5230,-0.08,-0.03,-0.02,-0.01,0.00,0.01,9.94,24.05,26.97,1.32
bvp_top,shift,final_minus_estimate,-,all,11275,-114.56,-32.80,-16.37,-2.97,-0.54,0.22,6.14,22.33,98.97,-2.27
bvp_top,shift,final_minus_estimate,-,scan_in,3112,-25.80,-3.67,-2.16,-0.47,-0.08,0.21,0.72,1.65,11.81,-0.28
bvp_top,shift,final_minus_estimate,-,data_in,3117,-22.97,-9.30,-6.29,-3.03,-0.70,0.12,7.66,15.03,19.99,-1.00
bvp_top,shift,final_minus_estimate,-,macro,4740,-114.56,-56.58,-26.52,-8.59,-2.01,0.07,7.10,38.74,98.97,-4.79
bvp_top,shift,final_minus_estimate,-,port,305,-70.13,-21.61,-6.27,3.47,6.12,6.70,7.09,28.65,44.87,3.59
bvp_top,shift,final_minus_estimate,-,from_port,1304,-100.83,-9.49,-7.30,-5.02,-3.13,-1.29,13.64,16.06,19.99,-1.87
bvp_top,shift,final_minus_estimate,-,from_register,9971,-114.56,-33.76,-18.07,-2.30,-0.43,0.24,4.12,25.55,98.97,-2.32
bvp_top,shift,flat_minus_level,top,all,6535,-0.39,-0.04,-0.02,-0.01,0.00,1.87,6.34,23.89,26.97,1.47
bvp_top,shift,flat_minus_level,top,scan_in,3112,-0.39,-0.03,-0.02,-0.01,0.00,0.00,0.01,0.01,1.78,-0.00
bvp_top,shift,flat_minus_level,top,data_in,3117,-0.34,-0.21,-0.02,0.00,0.15,2.01,2.10,7.72,10.47,1.04
bvp_top,shift,flat_minus_level,top,port,305,0.38,0.67,1.46,22.50,23.23,23.82,24.89,25.92,26.97,20.90
bvp_top,shift,flat_minus_level,top,from_port,1293,-0.39,-0.28,1.88,1.98,2.01,2.05,2.09,2.19,9.27,1.94
bvp_top,shift,flat_minus_level,top,from_register,5242,-0.08,-0.03,-0.02,-0.01,0.00,0.01,20.15,24.05,26.97,1.35
