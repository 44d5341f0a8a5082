level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,19932,-25.11,-10.38,-5.19,-0.60,0.50,4.22,13.15,18.86,35.76,2.11
bvp_lane,func,final_minus_estimate,-,scan_in,9293,-11.57,-4.94,-2.66,-0.58,0.22,1.65,8.29,12.77,23.99,1.05
bvp_lane,func,final_minus_estimate,-,data_in,9292,-21.34,-10.50,-5.06,-0.44,1.01,7.59,14.77,19.59,29.84,3.28
bvp_lane,func,final_minus_estimate,-,macro,280,-18.83,-8.70,-6.88,-0.94,0.52,1.70,4.77,6.58,13.32,0.24
bvp_lane,func,final_minus_estimate,-,port,1034,-25.11,-14.16,-11.37,-8.58,-0.07,10.56,19.92,27.50,35.76,1.42
bvp_lane,func,final_minus_estimate,-,from_port,791,-18.73,-8.20,-1.41,6.56,10.45,12.73,17.50,21.54,28.35,9.30
bvp_lane,func,final_minus_estimate,-,from_register,19141,-25.11,-10.44,-5.29,-0.64,0.42,3.50,12.60,18.62,35.76,1.82
bvp_lane,func,flat_minus_level,u_lane0,all,18896,-0.15,-0.06,-0.04,-0.01,0.02,0.41,10.88,74.65,118.02,4.17
bvp_lane,func,flat_minus_level,u_lane0,scan_in,9293,-0.10,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,80.77,0.02
bvp_lane,func,flat_minus_level,u_lane0,data_in,9290,-0.15,-0.06,-0.02,0.04,0.46,7.75,63.15,78.79,118.02,8.43
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.09,-0.01
bvp_lane,func,flat_minus_level,u_lane0,from_port,789,6.41,27.54,50.52,59.43,65.29,74.25,87.58,103.77,118.02,66.78
bvp_lane,func,flat_minus_level,u_lane0,from_register,18107,-0.15,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.69,18.66,1.44
bvp_lane,func,flat_minus_level,u_lane1,all,18896,-0.15,-0.06,-0.04,-0.01,0.02,0.41,10.88,135.93,189.51,6.57
bvp_lane,func,flat_minus_level,u_lane1,scan_in,9293,-0.10,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,164.19,0.03
bvp_lane,func,flat_minus_level,u_lane1,data_in,9290,-0.15,-0.06,-0.02,0.04,0.46,7.75,122.31,143.89,189.51,13.30
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.09,-0.01
bvp_lane,func,flat_minus_level,u_lane1,from_port,789,6.41,27.54,88.58,116.34,125.56,135.45,153.93,172.32,189.51,124.27
bvp_lane,func,flat_minus_level,u_lane1,from_register,18107,-0.15,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.69,18.66,1.44
bvp_lane,func,flat_minus_level,u_lane2,all,18896,-0.15,-0.06,-0.04,-0.01,0.02,0.41,10.88,148.69,272.87,7.39
bvp_lane,func,flat_minus_level,u_lane2,scan_in,9293,-0.10,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,185.47,0.04
bvp_lane,func,flat_minus_level,u_lane2,data_in,9290,-0.15,-0.06,-0.02,0.04,0.46,7.75,129.53,214.09,272.87,14.97
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.08,-0.01
bvp_lane,func,flat_minus_level,u_lane2,from_port,789,6.41,27.54,93.99,122.95,133.02,147.64,234.53,258.37,272.87,143.98
bvp_lane,func,flat_minus_level,u_lane2,from_register,18107,-0.15,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.69,18.66,1.44
bvp_lane,func,flat_minus_level,u_lane3,all,18896,-0.15,-0.06,-0.04,-0.01,0.02,0.41,10.88,147.00,333.76,7.77
bvp_lane,func,flat_minus_level,u_lane3,scan_in,9293,-0.10,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,203.72,0.04
bvp_lane,func,flat_minus_level,u_lane3,data_in,9290,-0.15,-0.06,-0.02,0.04,0.46,7.75,128.03,270.00,333.76,15.74
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.08,-0.01
bvp_lane,func,flat_minus_level,u_lane3,from_port,789,6.41,27.54,92.66,121.60,131.78,146.14,293.50,316.71,333.76,153.11
bvp_lane,func,flat_minus_level,u_lane3,from_register,18107,-0.15,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.69,18.66,1.44
bvp_lane,shift,final_minus_estimate,-,all,19933,-25.11,-10.39,-5.20,-0.60,0.50,4.22,13.15,18.86,35.76,2.11
bvp_lane,shift,final_minus_estimate,-,scan_in,9293,-11.57,-4.94,-2.66,-0.58,0.22,1.65,8.29,12.77,23.99,1.05
bvp_lane,shift,final_minus_estimate,-,data_in,9291,-21.34,-10.50,-5.06,-0.44,1.01,7.59,14.77,19.59,29.84,3.27
bvp_lane,shift,final_minus_estimate,-,macro,280,-18.83,-8.70,-6.88,-0.94,0.52,1.70,4.77,6.58,13.32,0.24
bvp_lane,shift,final_minus_estimate,-,port,1036,-25.11,-14.45,-11.39,-8.59,-0.13,10.55,19.91,27.50,35.76,1.40
bvp_lane,shift,final_minus_estimate,-,from_port,790,-18.73,-8.20,-1.41,6.56,10.45,12.74,17.50,21.55,28.35,9.30
bvp_lane,shift,final_minus_estimate,-,from_register,19143,-25.11,-10.47,-5.31,-0.64,0.42,3.50,12.60,18.62,35.76,1.81
bvp_lane,shift,flat_minus_level,u_lane0,all,18895,-2.26,-0.06,-0.04,-0.01,0.02,0.41,10.86,74.54,118.02,4.16
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,9293,-2.26,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,80.77,0.02
bvp_lane,shift,flat_minus_level,u_lane0,data_in,9289,-0.15,-0.06,-0.02,0.04,0.46,7.75,63.13,78.68,118.02,8.42
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.09,-0.01
bvp_lane,shift,flat_minus_level,u_lane0,from_port,788,6.41,27.53,50.51,59.42,65.22,74.18,86.55,103.56,118.02,66.73
bvp_lane,shift,flat_minus_level,u_lane0,from_register,18107,-2.26,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.68,16.81,1.44
bvp_lane,shift,flat_minus_level,u_lane1,all,18895,-2.26,-0.06,-0.04,-0.01,0.02,0.41,10.86,135.85,189.51,6.56
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,9293,-2.26,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,164.19,0.03
bvp_lane,shift,flat_minus_level,u_lane1,data_in,9289,-0.15,-0.06,-0.02,0.04,0.46,7.75,122.31,143.89,189.51,13.28
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.09,-0.01
bvp_lane,shift,flat_minus_level,u_lane1,from_port,788,6.41,27.53,88.58,116.34,125.54,135.42,153.93,172.36,189.51,124.24
bvp_lane,shift,flat_minus_level,u_lane1,from_register,18107,-2.26,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.68,16.81,1.44
bvp_lane,shift,flat_minus_level,u_lane2,all,18895,-2.26,-0.06,-0.04,-0.01,0.02,0.41,10.86,148.33,272.87,7.38
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,9293,-2.26,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,185.47,0.04
bvp_lane,shift,flat_minus_level,u_lane2,data_in,9289,-0.15,-0.06,-0.02,0.04,0.46,7.75,129.40,213.86,272.87,14.95
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.08,-0.01
bvp_lane,shift,flat_minus_level,u_lane2,from_port,788,6.41,27.53,93.95,122.95,133.00,147.51,234.54,258.38,272.87,143.89
bvp_lane,shift,flat_minus_level,u_lane2,from_register,18107,-2.26,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.68,16.81,1.44
bvp_lane,shift,flat_minus_level,u_lane3,all,18895,-2.26,-0.06,-0.04,-0.01,0.02,0.41,10.86,146.88,333.76,7.76
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,9293,-2.26,-0.06,-0.04,-0.02,0.00,0.01,0.05,0.07,203.72,0.04
bvp_lane,shift,flat_minus_level,u_lane3,data_in,9289,-0.15,-0.06,-0.02,0.04,0.46,7.75,127.89,270.00,333.76,15.71
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.12,-0.09,-0.06,-0.03,-0.02,0.00,0.05,0.08,0.08,-0.01
bvp_lane,shift,flat_minus_level,u_lane3,from_port,788,6.41,27.53,92.63,121.59,131.71,146.10,293.53,316.71,333.76,152.97
bvp_lane,shift,flat_minus_level,u_lane3,from_register,18107,-2.26,-0.06,-0.04,-0.01,0.01,0.21,7.95,10.68,16.81,1.44
