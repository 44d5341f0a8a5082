level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,25666,-25.80,-12.68,-7.38,-0.78,0.33,1.51,8.06,22.42,50.17,0.55
bvp_lane,func,final_minus_estimate,-,scan_in,12140,-25.80,-2.34,-0.95,-0.05,0.54,1.34,3.53,7.34,34.76,0.82
bvp_lane,func,final_minus_estimate,-,data_in,12139,-21.59,-14.56,-10.13,-3.36,-0.40,1.38,7.19,14.61,26.07,-0.89
bvp_lane,func,final_minus_estimate,-,macro,280,-14.79,-11.94,-4.45,0.62,7.06,21.60,26.13,30.03,46.66,9.66
bvp_lane,func,final_minus_estimate,-,port,1034,-9.51,-3.90,-1.57,1.01,12.22,20.57,33.44,39.74,50.17,11.95
bvp_lane,func,final_minus_estimate,-,from_port,774,-25.80,-12.56,-7.19,-1.24,1.11,5.32,16.20,21.89,26.07,2.46
bvp_lane,func,final_minus_estimate,-,from_register,24892,-21.59,-12.68,-7.38,-0.76,0.32,1.46,7.59,22.43,50.17,0.49
bvp_lane,func,flat_minus_level,u_lane0,all,24630,-0.20,-0.07,-0.03,0.00,0.00,0.09,9.36,59.83,110.85,2.66
bvp_lane,func,flat_minus_level,u_lane0,scan_in,12140,-0.14,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,59.60,0.01
bvp_lane,func,flat_minus_level,u_lane0,data_in,12137,-0.20,-0.09,-0.04,0.01,0.09,6.38,42.06,66.98,110.85,5.38
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,func,flat_minus_level,u_lane0,from_port,772,24.35,29.63,34.45,43.28,51.52,63.62,77.24,94.17,110.85,53.51
bvp_lane,func,flat_minus_level,u_lane0,from_register,23858,-0.20,-0.07,-0.03,0.00,0.00,0.07,7.79,10.01,20.24,1.01
bvp_lane,func,flat_minus_level,u_lane1,all,24630,-0.20,-0.07,-0.03,0.00,0.00,0.09,9.36,132.69,233.77,4.91
bvp_lane,func,flat_minus_level,u_lane1,scan_in,12140,-0.14,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,128.76,0.02
bvp_lane,func,flat_minus_level,u_lane1,data_in,12137,-0.20,-0.09,-0.04,0.01,0.09,6.38,110.88,142.89,233.77,9.94
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,func,flat_minus_level,u_lane1,from_port,772,67.99,83.45,92.73,112.63,125.01,135.71,159.19,183.30,233.77,125.28
bvp_lane,func,flat_minus_level,u_lane1,from_register,23858,-0.20,-0.07,-0.03,0.00,0.00,0.07,7.79,10.01,20.24,1.01
bvp_lane,func,flat_minus_level,u_lane2,all,24630,-0.20,-0.07,-0.03,0.00,0.00,0.09,9.36,126.59,297.95,5.12
bvp_lane,func,flat_minus_level,u_lane2,scan_in,12140,-0.14,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,218.05,0.03
bvp_lane,func,flat_minus_level,u_lane2,data_in,12137,-0.20,-0.09,-0.04,0.01,0.09,6.38,102.14,189.24,297.95,10.35
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,func,flat_minus_level,u_lane2,from_port,772,58.05,74.03,83.34,104.54,117.50,133.46,235.49,266.76,297.95,131.96
bvp_lane,func,flat_minus_level,u_lane2,from_register,23858,-0.20,-0.07,-0.03,0.00,0.00,0.07,7.79,10.01,20.24,1.01
bvp_lane,func,flat_minus_level,u_lane3,all,24630,-0.20,-0.07,-0.03,0.00,0.00,0.09,9.36,135.13,356.99,5.71
bvp_lane,func,flat_minus_level,u_lane3,scan_in,12140,-0.14,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,155.76,0.02
bvp_lane,func,flat_minus_level,u_lane3,data_in,12137,-0.20,-0.09,-0.04,0.01,0.09,6.38,109.44,254.86,356.99,11.56
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,func,flat_minus_level,u_lane3,from_port,772,65.75,79.36,90.52,112.17,125.69,141.42,306.76,337.83,356.99,150.89
bvp_lane,func,flat_minus_level,u_lane3,from_register,23858,-0.20,-0.07,-0.03,0.00,0.00,0.07,7.79,10.01,20.24,1.01
bvp_lane,shift,final_minus_estimate,-,all,25667,-25.80,-12.68,-7.38,-0.78,0.33,1.50,8.06,22.42,50.17,0.55
bvp_lane,shift,final_minus_estimate,-,scan_in,12140,-25.80,-2.34,-0.95,-0.05,0.54,1.34,3.53,7.34,34.76,0.82
bvp_lane,shift,final_minus_estimate,-,data_in,12138,-21.59,-14.56,-10.13,-3.36,-0.40,1.38,7.19,14.61,26.07,-0.89
bvp_lane,shift,final_minus_estimate,-,macro,280,-14.79,-11.94,-4.45,0.62,7.06,21.60,26.13,30.03,46.66,9.66
bvp_lane,shift,final_minus_estimate,-,port,1036,-9.51,-4.13,-1.58,1.01,12.14,20.56,33.42,39.74,50.17,11.93
bvp_lane,shift,final_minus_estimate,-,from_port,773,-25.80,-12.56,-7.19,-1.24,1.07,5.32,16.21,21.89,26.07,2.46
bvp_lane,shift,final_minus_estimate,-,from_register,24894,-21.59,-12.68,-7.38,-0.76,0.32,1.46,7.60,22.43,50.17,0.49
bvp_lane,shift,flat_minus_level,u_lane0,all,24629,-2.25,-0.07,-0.03,0.00,0.00,0.09,9.36,59.82,110.85,2.65
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,12140,-2.25,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,59.60,0.01
bvp_lane,shift,flat_minus_level,u_lane0,data_in,12136,-0.20,-0.09,-0.04,0.01,0.09,6.38,42.03,66.88,110.85,5.37
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,shift,flat_minus_level,u_lane0,from_port,771,24.35,29.63,34.45,43.28,51.41,63.60,76.50,93.48,110.85,53.44
bvp_lane,shift,flat_minus_level,u_lane0,from_register,23858,-2.25,-0.07,-0.03,0.00,0.00,0.07,7.79,9.99,17.23,1.01
bvp_lane,shift,flat_minus_level,u_lane1,all,24629,-2.25,-0.07,-0.03,0.00,0.00,0.09,9.36,132.65,233.77,4.90
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,12140,-2.25,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,128.76,0.02
bvp_lane,shift,flat_minus_level,u_lane1,data_in,12136,-0.20,-0.09,-0.04,0.01,0.09,6.38,110.73,142.81,233.77,9.92
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,shift,flat_minus_level,u_lane1,from_port,771,67.99,83.45,92.72,112.60,124.98,135.66,159.08,183.32,233.77,125.24
bvp_lane,shift,flat_minus_level,u_lane1,from_register,23858,-2.25,-0.07,-0.03,0.00,0.00,0.07,7.79,9.99,17.23,1.01
bvp_lane,shift,flat_minus_level,u_lane2,all,24629,-2.25,-0.07,-0.03,0.00,0.00,0.09,9.36,126.52,297.95,5.10
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,12140,-2.25,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,218.05,0.03
bvp_lane,shift,flat_minus_level,u_lane2,data_in,12136,-0.20,-0.09,-0.04,0.01,0.09,6.38,102.09,188.81,297.95,10.32
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,shift,flat_minus_level,u_lane2,from_port,771,58.05,74.01,83.33,104.51,117.45,133.41,235.12,266.77,297.95,131.79
bvp_lane,shift,flat_minus_level,u_lane2,from_register,23858,-2.25,-0.07,-0.03,0.00,0.00,0.07,7.79,9.99,17.23,1.01
bvp_lane,shift,flat_minus_level,u_lane3,all,24629,-2.25,-0.07,-0.03,0.00,0.00,0.09,9.36,135.06,356.99,5.69
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,12140,-2.25,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,155.76,0.03
bvp_lane,shift,flat_minus_level,u_lane3,data_in,12136,-0.20,-0.09,-0.04,0.01,0.09,6.38,109.37,254.44,356.99,11.53
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.18,-0.18,-0.09,-0.04,-0.03,0.00,0.04,0.05,0.06,-0.03
bvp_lane,shift,flat_minus_level,u_lane3,from_port,771,65.75,79.36,90.50,112.15,125.67,141.38,306.84,337.87,356.99,150.69
bvp_lane,shift,flat_minus_level,u_lane3,from_register,23858,-2.25,-0.07,-0.03,0.00,0.00,0.07,7.79,9.99,17.23,1.01
