level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,19932,-27.56,-12.57,-5.63,-0.56,0.34,1.66,11.17,17.70,33.77,1.01
bvp_lane,func,final_minus_estimate,-,scan_in,9293,-15.76,-2.93,-1.33,-0.22,0.33,1.08,3.24,7.27,15.94,0.58
bvp_lane,func,final_minus_estimate,-,data_in,9292,-23.68,-10.58,-5.52,-1.14,0.38,3.19,12.20,17.23,33.77,1.48
bvp_lane,func,final_minus_estimate,-,macro,280,-21.49,-16.02,-8.10,-3.02,9.99,15.58,23.19,29.70,32.98,6.80
bvp_lane,func,final_minus_estimate,-,port,1034,-27.56,-20.01,-14.40,-11.41,-3.54,8.61,18.25,24.54,32.24,-1.26
bvp_lane,func,final_minus_estimate,-,from_port,789,-15.76,-0.13,5.04,6.59,10.29,12.50,16.83,23.20,33.77,9.92
bvp_lane,func,final_minus_estimate,-,from_register,19143,-27.56,-12.66,-5.76,-0.62,0.28,1.38,9.23,17.09,32.98,0.64
bvp_lane,func,flat_minus_level,u_lane0,all,18896,-0.15,-0.05,-0.02,0.00,0.01,0.36,10.75,68.26,121.56,3.92
bvp_lane,func,flat_minus_level,u_lane0,scan_in,9293,-0.10,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,83.24,0.02
bvp_lane,func,flat_minus_level,u_lane0,data_in,9290,-0.13,-0.05,-0.02,0.05,0.38,7.37,59.13,73.14,121.56,7.94
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,func,flat_minus_level,u_lane0,from_port,787,3.82,27.67,45.00,54.33,61.42,67.97,81.81,104.59,121.56,61.84
bvp_lane,func,flat_minus_level,u_lane0,from_register,18109,-0.15,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,func,flat_minus_level,u_lane1,all,18896,-0.15,-0.05,-0.02,0.00,0.01,0.36,10.75,134.97,203.35,6.41
bvp_lane,func,flat_minus_level,u_lane1,scan_in,9293,-0.10,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,146.90,0.03
bvp_lane,func,flat_minus_level,u_lane1,data_in,9290,-0.13,-0.05,-0.02,0.05,0.38,7.37,117.63,147.73,203.35,12.99
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,func,flat_minus_level,u_lane1,from_port,787,3.82,27.67,85.47,109.08,122.23,134.22,162.05,187.60,203.35,121.59
bvp_lane,func,flat_minus_level,u_lane1,from_register,18109,-0.15,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,func,flat_minus_level,u_lane2,all,18896,-0.15,-0.05,-0.02,0.00,0.01,0.36,10.75,140.91,314.24,7.09
bvp_lane,func,flat_minus_level,u_lane2,scan_in,9293,-0.10,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,259.95,0.05
bvp_lane,func,flat_minus_level,u_lane2,data_in,9290,-0.13,-0.05,-0.02,0.05,0.38,7.37,117.14,229.59,314.24,14.35
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,func,flat_minus_level,u_lane2,from_port,787,3.82,27.67,84.23,108.16,122.74,139.07,259.98,287.63,314.24,137.93
bvp_lane,func,flat_minus_level,u_lane2,from_register,18109,-0.15,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,func,flat_minus_level,u_lane3,all,18896,-0.15,-0.05,-0.02,0.00,0.01,0.36,10.75,142.40,392.17,7.64
bvp_lane,func,flat_minus_level,u_lane3,scan_in,9293,-0.10,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,249.23,0.05
bvp_lane,func,flat_minus_level,u_lane3,data_in,9290,-0.13,-0.05,-0.02,0.05,0.38,7.37,118.60,290.62,392.17,15.46
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,func,flat_minus_level,u_lane3,from_port,787,3.82,27.67,85.72,109.62,124.31,140.53,325.36,358.94,392.17,151.09
bvp_lane,func,flat_minus_level,u_lane3,from_register,18109,-0.15,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,shift,final_minus_estimate,-,all,19933,-36.40,-12.59,-5.63,-0.56,0.34,1.66,11.16,17.70,33.77,1.00
bvp_lane,shift,final_minus_estimate,-,scan_in,9293,-15.76,-2.93,-1.33,-0.22,0.33,1.08,3.24,7.27,15.94,0.58
bvp_lane,shift,final_minus_estimate,-,data_in,9291,-23.68,-10.58,-5.52,-1.14,0.38,3.18,12.20,17.23,33.77,1.48
bvp_lane,shift,final_minus_estimate,-,macro,280,-21.49,-16.02,-8.10,-3.02,9.99,15.58,23.19,29.70,32.98,6.80
bvp_lane,shift,final_minus_estimate,-,port,1036,-36.40,-20.82,-14.43,-11.42,-3.61,8.60,18.25,24.51,32.24,-1.32
bvp_lane,shift,final_minus_estimate,-,from_port,788,-15.76,-0.13,5.04,6.57,10.29,12.49,16.84,23.20,33.77,9.91
bvp_lane,shift,final_minus_estimate,-,from_register,19145,-36.40,-12.66,-5.77,-0.62,0.28,1.38,9.23,17.09,32.98,0.64
bvp_lane,shift,flat_minus_level,u_lane0,all,18895,-1.87,-0.05,-0.02,0.00,0.01,0.35,10.73,68.21,121.56,3.91
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,9293,-1.87,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,83.24,0.02
bvp_lane,shift,flat_minus_level,u_lane0,data_in,9289,-0.13,-0.05,-0.02,0.05,0.38,7.37,59.12,73.02,121.56,7.92
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,shift,flat_minus_level,u_lane0,from_port,786,3.82,27.66,45.00,54.31,61.42,67.95,81.27,103.39,121.56,61.77
bvp_lane,shift,flat_minus_level,u_lane0,from_register,18109,-1.87,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,shift,flat_minus_level,u_lane1,all,18895,-1.87,-0.05,-0.02,0.00,0.01,0.35,10.73,134.80,203.04,6.40
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,9293,-1.87,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,146.90,0.03
bvp_lane,shift,flat_minus_level,u_lane1,data_in,9289,-0.13,-0.05,-0.02,0.05,0.38,7.37,117.53,147.57,203.04,12.96
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,shift,flat_minus_level,u_lane1,from_port,786,3.82,27.66,85.42,109.07,122.20,134.17,161.81,186.53,203.04,121.48
bvp_lane,shift,flat_minus_level,u_lane1,from_register,18109,-1.87,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,shift,flat_minus_level,u_lane2,all,18895,-1.87,-0.05,-0.02,0.00,0.01,0.35,10.73,140.50,314.24,7.07
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,9293,-1.87,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,259.95,0.05
bvp_lane,shift,flat_minus_level,u_lane2,data_in,9289,-0.13,-0.05,-0.02,0.05,0.38,7.37,117.12,229.31,314.24,14.32
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,shift,flat_minus_level,u_lane2,from_port,786,3.82,27.66,84.17,108.14,122.61,138.91,259.98,287.66,314.24,137.79
bvp_lane,shift,flat_minus_level,u_lane2,from_register,18109,-1.87,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
bvp_lane,shift,flat_minus_level,u_lane3,all,18895,-1.87,-0.05,-0.02,0.00,0.01,0.36,10.73,141.99,392.17,7.62
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,9293,-1.87,-0.02,-0.01,0.00,0.00,0.00,0.01,0.02,249.23,0.05
bvp_lane,shift,flat_minus_level,u_lane3,data_in,9289,-0.13,-0.05,-0.02,0.05,0.38,7.37,118.57,289.85,392.17,15.43
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.15,-0.15,-0.11,-0.04,-0.02,0.00,0.03,0.04,0.06,-0.02
bvp_lane,shift,flat_minus_level,u_lane3,from_port,786,3.82,27.66,85.67,109.61,124.27,140.40,325.37,358.94,392.17,150.91
bvp_lane,shift,flat_minus_level,u_lane3,from_register,18109,-1.87,-0.05,-0.02,0.00,0.01,0.22,7.85,10.63,19.66,1.40
