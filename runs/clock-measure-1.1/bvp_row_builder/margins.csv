level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,final_minus_estimate,-,all,19285,-50.14,-22.99,-6.94,-1.31,0.06,0.92,6.47,13.26,33.75,-0.40
bvp_row_builder,func,final_minus_estimate,-,scan_in,9083,-24.24,-3.68,-1.55,-0.27,0.19,0.66,3.08,6.06,14.90,0.30
bvp_row_builder,func,final_minus_estimate,-,data_in,9082,-27.69,-10.48,-6.84,-2.79,-0.22,2.15,8.90,14.62,33.75,-0.00
bvp_row_builder,func,final_minus_estimate,-,macro,828,-50.14,-45.33,-39.06,-21.62,-11.56,-2.90,14.29,23.05,27.73,-12.32
bvp_row_builder,func,final_minus_estimate,-,port,265,-10.42,-6.86,-4.55,-1.94,-0.13,1.08,3.28,6.02,17.22,-0.36
bvp_row_builder,func,final_minus_estimate,-,from_port,3132,-17.27,-8.77,-7.23,-4.74,-1.23,3.55,11.90,17.16,33.75,0.05
bvp_row_builder,func,final_minus_estimate,-,from_register,16153,-50.14,-25.33,-6.50,-0.86,0.11,0.80,5.14,10.28,27.73,-0.49
bvp_row_builder,func,flat_minus_level,u_row_builder,all,19020,-0.17,-0.05,-0.02,0.00,0.00,0.22,61.41,138.16,335.38,10.37
bvp_row_builder,func,flat_minus_level,u_row_builder,scan_in,9083,-0.06,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,110.38,0.02
bvp_row_builder,func,flat_minus_level,u_row_builder,data_in,9082,-0.17,-0.07,-0.03,0.00,0.89,36.23,109.78,153.59,335.38,21.63
bvp_row_builder,func,flat_minus_level,u_row_builder,macro,828,-0.08,-0.05,-0.04,-0.01,0.05,0.10,0.22,0.32,12.48,0.11
bvp_row_builder,func,flat_minus_level,u_row_builder,from_port,3132,7.83,11.23,16.18,35.19,47.04,77.03,142.78,166.04,335.38,60.10
bvp_row_builder,func,flat_minus_level,u_row_builder,from_register,15888,-0.17,-0.06,-0.03,0.00,0.00,0.01,6.69,8.59,18.92,0.57
bvp_row_builder,shift,final_minus_estimate,-,all,19286,-51.62,-23.06,-6.94,-1.31,0.06,0.92,6.47,13.27,33.75,-0.40
bvp_row_builder,shift,final_minus_estimate,-,scan_in,9083,-24.24,-3.68,-1.55,-0.27,0.19,0.66,3.08,6.06,14.90,0.30
bvp_row_builder,shift,final_minus_estimate,-,data_in,9081,-27.69,-10.48,-6.84,-2.78,-0.22,2.14,8.90,14.62,33.75,-0.00
bvp_row_builder,shift,final_minus_estimate,-,macro,828,-50.14,-45.33,-39.06,-21.62,-11.56,-2.90,14.29,23.05,27.73,-12.32
bvp_row_builder,shift,final_minus_estimate,-,port,267,-51.62,-7.14,-4.67,-1.94,-0.13,1.09,3.28,6.02,17.22,-0.55
bvp_row_builder,shift,final_minus_estimate,-,from_port,3131,-17.27,-8.77,-7.23,-4.74,-1.23,3.53,11.91,17.16,33.75,0.04
bvp_row_builder,shift,final_minus_estimate,-,from_register,16155,-51.62,-25.34,-6.52,-0.86,0.11,0.80,5.14,10.28,27.73,-0.49
bvp_row_builder,shift,flat_minus_level,u_row_builder,all,19019,-8.88,-0.06,-0.02,0.00,0.00,0.20,61.34,138.13,218.99,10.33
bvp_row_builder,shift,flat_minus_level,u_row_builder,scan_in,9083,-5.56,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,110.38,0.02
bvp_row_builder,shift,flat_minus_level,u_row_builder,data_in,9081,-8.44,-0.08,-0.03,0.00,0.87,36.22,109.44,153.45,218.99,21.57
bvp_row_builder,shift,flat_minus_level,u_row_builder,macro,828,-0.08,-0.05,-0.04,-0.01,0.05,0.10,0.22,0.32,12.48,0.11
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_port,3131,-8.88,9.70,15.96,35.19,47.04,77.00,142.69,165.79,218.99,59.85
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_register,15888,-5.56,-0.06,-0.03,0.00,0.00,0.01,6.69,8.59,18.92,0.57
