level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,final_minus_estimate,-,all,19285,-45.76,-22.63,-11.11,-1.34,0.11,1.97,12.86,21.06,67.27,0.45
bvp_row_builder,func,final_minus_estimate,-,scan_in,9083,-30.21,-4.48,-2.10,-0.48,0.21,1.23,10.78,16.56,67.27,1.18
bvp_row_builder,func,final_minus_estimate,-,data_in,9082,-37.44,-14.31,-11.96,-2.52,0.06,4.05,14.85,22.85,41.03,0.87
bvp_row_builder,func,final_minus_estimate,-,macro,828,-45.76,-41.98,-35.25,-19.83,-9.56,-3.70,0.96,10.84,21.10,-12.54
bvp_row_builder,func,final_minus_estimate,-,port,265,-6.40,-4.66,-2.74,0.61,2.44,3.89,6.00,13.90,27.27,2.27
bvp_row_builder,func,final_minus_estimate,-,from_port,2796,-37.44,-16.37,-13.49,-9.67,-0.06,9.48,18.84,23.92,31.75,0.65
bvp_row_builder,func,final_minus_estimate,-,from_register,16489,-45.76,-23.90,-6.63,-1.02,0.11,1.43,10.83,18.39,67.27,0.41
bvp_row_builder,func,flat_minus_level,u_row_builder,all,19020,-0.17,-0.07,-0.03,-0.01,0.00,0.18,54.26,136.79,286.15,9.39
bvp_row_builder,func,flat_minus_level,u_row_builder,scan_in,9083,-0.14,-0.05,-0.03,0.00,0.00,0.01,0.05,0.08,89.80,0.02
bvp_row_builder,func,flat_minus_level,u_row_builder,data_in,9082,-0.17,-0.08,-0.04,-0.01,1.09,28.94,110.37,149.45,286.15,19.59
bvp_row_builder,func,flat_minus_level,u_row_builder,macro,828,-0.13,-0.08,-0.05,-0.02,0.02,0.06,0.16,2.40,12.39,0.10
bvp_row_builder,func,flat_minus_level,u_row_builder,from_port,2796,5.33,8.33,11.78,33.61,45.28,87.04,143.34,159.05,286.15,59.57
bvp_row_builder,func,flat_minus_level,u_row_builder,from_register,16224,-0.17,-0.07,-0.04,-0.01,0.00,0.03,7.75,8.64,17.83,0.74
bvp_row_builder,shift,final_minus_estimate,-,all,19286,-45.76,-22.79,-11.11,-1.34,0.11,1.97,12.86,21.06,67.27,0.44
bvp_row_builder,shift,final_minus_estimate,-,scan_in,9083,-30.21,-4.48,-2.10,-0.48,0.21,1.23,10.78,16.56,67.27,1.18
bvp_row_builder,shift,final_minus_estimate,-,data_in,9081,-37.44,-14.31,-11.96,-2.52,0.06,4.05,14.85,22.85,41.03,0.87
bvp_row_builder,shift,final_minus_estimate,-,macro,828,-45.76,-41.98,-35.25,-19.83,-9.56,-3.70,0.96,10.84,21.10,-12.54
bvp_row_builder,shift,final_minus_estimate,-,port,267,-32.14,-6.10,-3.15,0.52,2.35,3.89,5.99,13.83,27.27,2.03
bvp_row_builder,shift,final_minus_estimate,-,from_port,2795,-37.44,-16.08,-13.49,-9.65,-0.07,9.49,18.84,23.92,31.75,0.66
bvp_row_builder,shift,final_minus_estimate,-,from_register,16491,-45.76,-24.00,-6.65,-1.02,0.11,1.44,10.83,18.39,67.27,0.41
bvp_row_builder,shift,flat_minus_level,u_row_builder,all,19019,-29.67,-0.07,-0.03,-0.01,0.00,0.17,54.25,136.68,176.83,9.35
bvp_row_builder,shift,flat_minus_level,u_row_builder,scan_in,9083,-3.35,-0.05,-0.03,0.00,0.00,0.01,0.05,0.08,89.80,0.02
bvp_row_builder,shift,flat_minus_level,u_row_builder,data_in,9081,-29.31,-0.08,-0.04,-0.01,1.00,28.91,110.35,149.26,176.83,19.54
bvp_row_builder,shift,flat_minus_level,u_row_builder,macro,828,-0.13,-0.08,-0.05,-0.02,0.02,0.06,0.16,2.40,12.39,0.10
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_port,2795,-29.67,8.15,11.78,33.59,45.28,87.03,143.25,158.81,176.83,59.31
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_register,16224,-3.35,-0.07,-0.04,-0.01,0.00,0.03,7.75,8.64,17.83,0.74
