level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,final_minus_estimate,-,all,19285,-52.18,-23.05,-6.76,-1.02,0.10,0.94,6.04,12.95,28.94,-0.31
bvp_row_builder,func,final_minus_estimate,-,scan_in,9083,-25.98,-3.96,-1.65,-0.26,0.18,0.64,2.99,6.49,16.39,0.30
bvp_row_builder,func,final_minus_estimate,-,data_in,9082,-26.49,-10.30,-6.65,-1.99,-0.04,2.01,8.07,14.31,27.49,0.18
bvp_row_builder,func,final_minus_estimate,-,macro,828,-52.18,-48.25,-38.84,-21.98,-10.96,-2.70,12.12,23.93,28.94,-12.23
bvp_row_builder,func,final_minus_estimate,-,port,265,-8.56,-7.21,-4.79,-1.82,-0.03,1.35,2.87,4.63,16.58,-0.33
bvp_row_builder,func,final_minus_estimate,-,from_port,2721,-14.63,-9.12,-7.26,-4.36,-0.66,3.72,11.81,17.22,27.49,0.30
bvp_row_builder,func,final_minus_estimate,-,from_register,16564,-52.18,-25.08,-5.97,-0.74,0.12,0.82,4.84,10.02,28.94,-0.41
bvp_row_builder,func,flat_minus_level,u_row_builder,all,19020,-0.18,-0.07,-0.03,0.00,0.00,0.19,70.01,104.43,165.84,9.31
bvp_row_builder,func,flat_minus_level,u_row_builder,scan_in,9083,-0.09,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,43.39,0.01
bvp_row_builder,func,flat_minus_level,u_row_builder,data_in,9082,-0.18,-0.08,-0.04,-0.01,0.86,26.86,90.19,116.62,165.84,19.41
bvp_row_builder,func,flat_minus_level,u_row_builder,macro,828,-0.10,-0.07,-0.05,-0.01,0.05,0.10,0.21,1.13,12.24,0.11
bvp_row_builder,func,flat_minus_level,u_row_builder,from_port,2721,4.12,8.93,12.52,44.73,57.31,82.08,108.86,133.33,165.84,60.57
bvp_row_builder,func,flat_minus_level,u_row_builder,from_register,16299,-0.18,-0.07,-0.03,0.00,0.00,0.01,7.73,8.73,13.83,0.75
bvp_row_builder,shift,final_minus_estimate,-,all,19286,-61.89,-23.10,-6.77,-1.02,0.10,0.94,6.03,12.95,28.94,-0.32
bvp_row_builder,shift,final_minus_estimate,-,scan_in,9083,-25.98,-3.96,-1.65,-0.26,0.18,0.64,2.99,6.49,16.39,0.30
bvp_row_builder,shift,final_minus_estimate,-,data_in,9081,-26.49,-10.30,-6.65,-1.99,-0.04,2.01,8.07,14.31,27.49,0.18
bvp_row_builder,shift,final_minus_estimate,-,macro,828,-52.18,-48.25,-38.84,-21.98,-10.96,-2.70,12.12,23.93,28.94,-12.23
bvp_row_builder,shift,final_minus_estimate,-,port,267,-61.89,-7.32,-5.00,-1.83,-0.04,1.35,2.87,4.62,16.58,-0.58
bvp_row_builder,shift,final_minus_estimate,-,from_port,2720,-14.63,-9.12,-7.26,-4.36,-0.66,3.72,11.81,17.22,27.49,0.30
bvp_row_builder,shift,final_minus_estimate,-,from_register,16566,-61.89,-25.26,-5.97,-0.74,0.12,0.82,4.84,10.02,28.94,-0.42
bvp_row_builder,shift,flat_minus_level,u_row_builder,all,19019,-4.45,-0.07,-0.03,0.00,0.00,0.19,69.98,104.37,165.84,9.30
bvp_row_builder,shift,flat_minus_level,u_row_builder,scan_in,9083,-4.45,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,43.39,0.01
bvp_row_builder,shift,flat_minus_level,u_row_builder,data_in,9081,-0.18,-0.08,-0.04,-0.01,0.85,26.80,90.19,116.62,165.84,19.40
bvp_row_builder,shift,flat_minus_level,u_row_builder,macro,828,-0.10,-0.07,-0.05,-0.01,0.05,0.10,0.21,1.13,12.24,0.11
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_port,2720,4.12,8.93,12.52,44.73,57.31,82.02,108.86,133.34,165.84,60.56
bvp_row_builder,shift,flat_minus_level,u_row_builder,from_register,16299,-4.45,-0.07,-0.03,0.00,0.00,0.01,7.73,8.73,13.83,0.75
