level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,19932,-23.42,-7.97,-4.05,-0.57,0.30,1.47,9.48,22.07,38.31,1.06
bvp_lane,func,final_minus_estimate,-,scan_in,9293,-21.44,-2.95,-1.33,-0.23,0.31,1.04,3.04,6.67,16.66,0.53
bvp_lane,func,final_minus_estimate,-,data_in,9292,-23.42,-10.18,-5.66,-1.40,0.19,1.93,9.21,15.38,30.14,0.60
bvp_lane,func,final_minus_estimate,-,macro,280,-15.04,-11.22,-6.28,-1.36,0.46,4.25,26.23,29.20,38.31,4.19
bvp_lane,func,final_minus_estimate,-,port,1034,-17.07,-5.67,-2.77,-0.61,7.50,18.38,26.63,30.74,36.46,9.09
bvp_lane,func,final_minus_estimate,-,from_port,775,-23.42,-10.91,-6.00,0.88,1.99,3.00,13.51,23.24,30.14,2.36
bvp_lane,func,final_minus_estimate,-,from_register,19157,-22.09,-7.83,-3.95,-0.59,0.26,1.34,9.24,21.97,38.31,1.01
bvp_lane,func,flat_minus_level,u_lane0,all,18896,-2.90,-0.04,-0.02,0.00,0.01,0.57,10.97,59.29,101.87,3.57
bvp_lane,func,flat_minus_level,u_lane0,scan_in,9293,-2.90,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,3.39,0.00
bvp_lane,func,flat_minus_level,u_lane0,data_in,9290,-0.16,-0.05,-0.02,0.09,0.66,7.65,48.70,63.30,101.87,7.25
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,func,flat_minus_level,u_lane0,from_port,773,-2.90,24.37,33.87,44.00,51.20,59.15,67.75,84.93,101.87,51.36
bvp_lane,func,flat_minus_level,u_lane0,from_register,18123,-0.16,-0.04,-0.02,0.00,0.01,0.28,8.73,10.93,18.74,1.53
bvp_lane,func,flat_minus_level,u_lane1,all,18896,-0.16,-0.04,-0.02,0.00,0.01,0.57,10.99,118.71,174.14,5.89
bvp_lane,func,flat_minus_level,u_lane1,scan_in,9293,-0.07,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,138.68,0.02
bvp_lane,func,flat_minus_level,u_lane1,data_in,9290,-0.16,-0.05,-0.02,0.09,0.66,7.65,103.56,126.56,174.14,11.96
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,func,flat_minus_level,u_lane1,from_port,773,10.87,69.08,80.98,97.39,108.06,118.41,135.95,158.03,174.14,108.21
bvp_lane,func,flat_minus_level,u_lane1,from_register,18123,-0.16,-0.04,-0.02,0.00,0.01,0.28,8.73,10.93,18.74,1.53
bvp_lane,func,flat_minus_level,u_lane2,all,18896,-0.16,-0.04,-0.02,0.00,0.01,0.57,10.99,131.61,269.96,6.74
bvp_lane,func,flat_minus_level,u_lane2,scan_in,9293,-0.07,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,179.96,0.03
bvp_lane,func,flat_minus_level,u_lane2,data_in,9290,-0.16,-0.05,-0.02,0.09,0.66,7.65,111.60,196.91,269.96,13.68
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,func,flat_minus_level,u_lane2,from_port,773,4.86,74.38,86.39,104.38,116.31,130.66,225.84,252.09,269.96,128.98
bvp_lane,func,flat_minus_level,u_lane2,from_register,18123,-0.16,-0.04,-0.02,0.00,0.01,0.28,8.73,10.93,18.74,1.53
bvp_lane,func,flat_minus_level,u_lane3,all,18896,-0.16,-0.04,-0.02,0.00,0.01,0.57,10.99,136.84,344.09,7.38
bvp_lane,func,flat_minus_level,u_lane3,scan_in,9293,-0.07,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,216.15,0.05
bvp_lane,func,flat_minus_level,u_lane3,data_in,9290,-0.16,-0.05,-0.02,0.09,0.66,7.65,116.74,249.61,344.09,14.97
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,func,flat_minus_level,u_lane3,from_port,773,10.86,79.63,91.78,109.66,121.70,135.96,292.71,321.63,344.09,144.62
bvp_lane,func,flat_minus_level,u_lane3,from_register,18123,-0.16,-0.04,-0.02,0.00,0.01,0.28,8.73,10.93,18.74,1.53
bvp_lane,shift,final_minus_estimate,-,all,19933,-27.17,-7.99,-4.06,-0.57,0.30,1.47,9.48,22.07,38.31,1.06
bvp_lane,shift,final_minus_estimate,-,scan_in,9293,-21.44,-2.95,-1.33,-0.23,0.31,1.04,3.04,6.67,16.66,0.53
bvp_lane,shift,final_minus_estimate,-,data_in,9291,-23.42,-10.18,-5.67,-1.40,0.19,1.93,9.21,15.38,30.14,0.60
bvp_lane,shift,final_minus_estimate,-,macro,280,-15.04,-11.22,-6.28,-1.36,0.46,4.25,26.23,29.20,38.31,4.19
bvp_lane,shift,final_minus_estimate,-,port,1036,-27.17,-6.90,-2.79,-0.61,7.40,18.37,26.63,30.74,36.46,9.03
bvp_lane,shift,final_minus_estimate,-,from_port,774,-23.42,-10.91,-6.01,0.87,1.98,3.00,13.54,23.26,30.14,2.36
bvp_lane,shift,final_minus_estimate,-,from_register,19159,-27.17,-7.84,-3.95,-0.59,0.26,1.34,9.24,21.97,38.31,1.00
bvp_lane,shift,flat_minus_level,u_lane0,all,18895,-2.90,-0.04,-0.02,0.00,0.01,0.57,10.96,59.29,101.87,3.56
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,9293,-2.90,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,3.39,-0.00
bvp_lane,shift,flat_minus_level,u_lane0,data_in,9289,-0.16,-0.05,-0.02,0.09,0.66,7.65,48.62,63.30,101.87,7.25
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,shift,flat_minus_level,u_lane0,from_port,772,-2.90,24.36,33.86,43.99,51.20,59.08,67.75,84.95,101.87,51.35
bvp_lane,shift,flat_minus_level,u_lane0,from_register,18123,-2.03,-0.04,-0.02,0.00,0.01,0.28,8.73,10.92,14.46,1.53
bvp_lane,shift,flat_minus_level,u_lane1,all,18895,-2.03,-0.04,-0.02,0.00,0.01,0.57,10.97,118.72,174.14,5.89
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,9293,-2.03,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,138.68,0.02
bvp_lane,shift,flat_minus_level,u_lane1,data_in,9289,-0.16,-0.05,-0.02,0.09,0.66,7.65,103.56,126.57,174.14,11.95
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,shift,flat_minus_level,u_lane1,from_port,772,10.87,69.06,80.97,97.41,108.07,118.41,135.97,158.05,174.14,108.23
bvp_lane,shift,flat_minus_level,u_lane1,from_register,18123,-2.03,-0.04,-0.02,0.00,0.01,0.28,8.73,10.92,14.46,1.53
bvp_lane,shift,flat_minus_level,u_lane2,all,18895,-2.03,-0.04,-0.02,0.00,0.01,0.57,10.97,131.50,269.96,6.73
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,9293,-2.03,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,179.96,0.04
bvp_lane,shift,flat_minus_level,u_lane2,data_in,9289,-0.16,-0.05,-0.02,0.09,0.66,7.65,111.53,196.91,269.96,13.66
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,shift,flat_minus_level,u_lane2,from_port,772,4.86,74.38,86.39,104.37,116.30,130.64,225.98,252.10,269.96,128.92
bvp_lane,shift,flat_minus_level,u_lane2,from_register,18123,-2.03,-0.04,-0.02,0.00,0.01,0.28,8.73,10.92,14.46,1.53
bvp_lane,shift,flat_minus_level,u_lane3,all,18895,-2.03,-0.04,-0.02,0.00,0.01,0.57,10.97,136.75,344.09,7.37
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,9293,-2.03,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,216.15,0.05
bvp_lane,shift,flat_minus_level,u_lane3,data_in,9289,-0.16,-0.05,-0.02,0.09,0.66,7.65,116.71,249.65,344.09,14.95
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.10,-0.08,-0.07,-0.03,-0.01,0.03,0.06,0.08,0.08,-0.00
bvp_lane,shift,flat_minus_level,u_lane3,from_port,772,10.86,79.63,91.78,109.66,121.62,135.91,292.73,321.65,344.09,144.53
bvp_lane,shift,flat_minus_level,u_lane3,from_register,18123,-2.03,-0.04,-0.02,0.00,0.01,0.28,8.73,10.92,14.46,1.53
