level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,final_minus_estimate,-,all,19285,-52.18,-23.05,-6.76,-1.02,0.10,0.94,6.04,12.95,28.94,-0.31
bvp_row_builder,func,final_minus_estimate,-,scan_in,9083,-25.98,-3.96,-1.65,-0.26,0.18,0.64,2.99,6.49,16.39,0.30
bvp_row_builder,func,final_minus_estimate,-,data_in,9082,-26.49,-10.30,-6.65,-1.99,-0.04,2.01,8.07,14.31,27.49,0.18
bvp_row_builder,func,final_minus_estimate,-,macro,828,-52.18,-48.25,-38.84,-21.98,-10.96,-2.70,12.12,23.93,28.94,-12.23
bvp_row_builder,func,final_minus_estimate,-,port,265,-8.56,-7.21,-4.79,-1.82,-0.03,1.35,2.87,4.63,16.58,-0.33
bvp_row_builder,func,final_minus_estimate,-,from_port,2721,-14.63,-9.12,-7.26,-4.36,-0.66,3.72,11.81,17.22,27.49,0.30
bvp_row_builder,func,final_minus_estimate,-,from_register,16564,-52.18,-25.08,-5.97,-0.74,0.12,0.82,4.84,10.02,28.94,-0.41
bvp_row_builder,func,flat_minus_level,u_row_builder,all,19020,-0.18,-0.07,-0.03,0.00,0.00,0.19,72.60,103.35,146.52,9.43
bvp_row_builder,func,flat_minus_level,u_row_builder,scan_in,9083,-0.09,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,30.09,0.01
bvp_row_builder,func,flat_minus_level,u_row_builder,data_in,9082,-0.18,-0.08,-0.04,-0.01,0.86,26.86,87.86,113.33,146.52,19.69
bvp_row_builder,func,flat_minus_level,u_row_builder,macro,828,-0.10,-0.07,-0.05,-0.01,0.05,0.10,0.21,1.13,12.24,0.11
bvp_row_builder,func,flat_minus_level,u_row_builder,from_port,2721,4.12,8.93,12.52,44.16,61.39,79.89,108.71,127.55,146.52,61.45
bvp_row_builder,func,flat_minus_level,u_row_builder,from_register,16299,-0.18,-0.07,-0.03,0.00,0.00,0.01,7.73,8.73,13.83,0.75
bvp_row_builder,shift,final_minus_estimate,-,all,19286,-61.89,-23.10,-6.77,-1.02,0.10,0.94,6.03,12.95,28.94,-0.32
bvp_row_builder,shift,final_minus_estimate,-,scan_in,9083,-25.98,-3.96,-1.65,-0.26,0.18,0.64,2.99,6.49,16.39,0.30
bvp_row_builder,shift,final_minus_estimate,-,data_in,9081,-26.49,-10.30,-6.65,-1.99,-0.04,2.01,8.07,14.31,27.49,0.18
bvp_row_builder,shift,final_minus_estimate,-,macro,828,-52.18,-48.25,-38.84,-21.98,-10.96,-2.70,12.12,23.93,28.94,-12.23
bvp_row_builder,shift,final_minus_estimate,-,port,267,-61.89,-7.32,-5.00,-1.83,-0.04,1.35,2.87,4.62,16.58,-0.58
bvp_row_builder,shift,final_minus_estimate,-,from_port,2720,-14.63,-9.12,-7.26,-4.36,-0.66,3.72,11.81,17.22,27.49,0.30
bvp_row_builder,shift,final_minus_estimate,-,from_register,16566,-61.89,-25.26,-5.97,-0.74,0.12,0.82,4.84,10.02,28.94,-0.42
bvp_row_builder,shift,flat_minus_level,u_row_builder,all,19019,-4.45,-0.07,-0.03,0.00,0.00,0.19,72.58,103.18,146.52,9.43
bvp_row_builder,shift,flat_minus_level,u_row_builder,scan_in,9083,-4.45,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,30.09,0.01
bvp_row_builder,shift,flat_minus_level,u_row_builder,data_in,9081,-0.18,-0.08,-0.04,-0.01,0.85,26.80,87.82,113.13,146.52,19.67
bvp_row_builder,shift,flat_minus_level,u_row_builder,macro,828,-0.10,-0.07,-0.05,-0.01,0.05,0.10,0.21,1.13,12.24,0.11
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_port,2720,4.12,8.93,12.52,44.15,61.38,79.87,108.56,127.47,146.52,61.42
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_register,16299,-4.45,-0.07,-0.03,0.00,0.00,0.01,7.73,8.73,13.83,0.75
