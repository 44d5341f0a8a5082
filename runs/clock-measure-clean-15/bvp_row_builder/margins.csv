level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,final_minus_estimate,-,all,22545,-42.82,-16.03,-9.71,-1.02,0.14,1.11,6.12,14.61,35.04,-0.32
bvp_row_builder,func,final_minus_estimate,-,scan_in,10711,-30.19,-4.41,-1.66,-0.25,0.16,0.59,2.10,5.28,18.77,0.19
bvp_row_builder,func,final_minus_estimate,-,data_in,10710,-37.68,-16.40,-12.05,-3.61,-0.02,2.28,7.15,12.44,24.71,-0.98
bvp_row_builder,func,final_minus_estimate,-,macro,828,-42.82,-32.18,-20.90,-9.40,-0.46,12.04,24.34,31.47,35.04,1.12
bvp_row_builder,func,final_minus_estimate,-,port,265,-2.28,-1.97,-0.58,1.39,3.01,4.04,5.81,8.14,12.09,2.82
bvp_row_builder,func,final_minus_estimate,-,from_port,3732,-37.68,-18.57,-14.93,-9.35,-5.01,2.39,8.53,14.40,22.11,-3.72
bvp_row_builder,func,final_minus_estimate,-,from_register,18813,-42.82,-12.22,-4.20,-0.48,0.21,1.03,5.17,14.66,35.04,0.36
bvp_row_builder,func,flat_minus_level,u_row_builder,all,22280,-0.19,-0.06,-0.03,0.00,0.00,0.15,67.83,106.58,150.59,8.13
bvp_row_builder,func,flat_minus_level,u_row_builder,scan_in,10711,-0.09,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,32.50,0.00
bvp_row_builder,func,flat_minus_level,u_row_builder,data_in,10710,-0.19,-0.08,-0.04,0.00,0.16,18.46,90.84,115.25,150.59,16.81
bvp_row_builder,func,flat_minus_level,u_row_builder,macro,828,-0.10,-0.08,-0.05,-0.02,0.01,0.08,0.19,0.26,0.37,0.04
bvp_row_builder,func,flat_minus_level,u_row_builder,from_port,3732,0.12,1.95,6.48,17.62,30.55,72.92,108.77,122.69,150.59,46.59
bvp_row_builder,func,flat_minus_level,u_row_builder,from_register,18548,-0.19,-0.07,-0.03,-0.01,0.00,0.01,3.31,8.25,14.82,0.39
bvp_row_builder,shift,final_minus_estimate,-,all,22546,-42.82,-16.04,-9.73,-1.02,0.14,1.11,6.12,14.61,35.04,-0.32
bvp_row_builder,shift,final_minus_estimate,-,scan_in,10711,-30.19,-4.41,-1.66,-0.25,0.16,0.59,2.10,5.28,18.77,0.19
bvp_row_builder,shift,final_minus_estimate,-,data_in,10709,-37.68,-16.40,-12.05,-3.61,-0.02,2.28,7.15,12.44,24.71,-0.98
bvp_row_builder,shift,final_minus_estimate,-,macro,828,-42.82,-32.18,-20.90,-9.40,-0.46,12.04,24.34,31.47,35.04,1.12
bvp_row_builder,shift,final_minus_estimate,-,port,267,-20.29,-2.04,-0.76,1.38,2.97,4.02,5.80,8.13,12.09,2.72
bvp_row_builder,shift,final_minus_estimate,-,from_port,3731,-37.68,-18.58,-14.93,-9.36,-5.01,2.39,8.54,14.40,22.11,-3.72
bvp_row_builder,shift,final_minus_estimate,-,from_register,18815,-42.82,-12.25,-4.20,-0.48,0.21,1.03,5.17,14.65,35.04,0.36
bvp_row_builder,shift,flat_minus_level,u_row_builder,all,22279,-2.18,-0.06,-0.03,0.00,0.00,0.14,67.83,106.56,150.59,8.12
bvp_row_builder,shift,flat_minus_level,u_row_builder,scan_in,10711,-2.18,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,32.50,0.00
bvp_row_builder,shift,flat_minus_level,u_row_builder,data_in,10709,-0.19,-0.08,-0.04,0.00,0.16,18.46,90.78,115.23,150.59,16.80
bvp_row_builder,shift,flat_minus_level,u_row_builder,macro,828,-0.10,-0.08,-0.05,-0.02,0.01,0.08,0.19,0.26,0.37,0.04
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_port,3731,0.12,1.95,6.48,17.62,30.52,72.91,108.75,122.65,150.59,46.57
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_register,18548,-2.18,-0.07,-0.03,-0.01,0.00,0.01,3.29,8.25,14.82,0.38
