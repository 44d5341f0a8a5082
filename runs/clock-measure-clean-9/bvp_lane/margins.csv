level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,22406,-17.78,-7.49,-3.05,-0.15,0.72,2.74,10.53,19.38,40.26,1.93
bvp_lane,func,final_minus_estimate,-,scan_in,10526,-17.78,-2.34,-0.98,-0.07,0.52,1.40,3.57,6.80,19.65,0.81
bvp_lane,func,final_minus_estimate,-,data_in,10525,-15.63,-8.06,-3.32,-0.20,1.18,5.54,11.42,18.26,32.66,2.71
bvp_lane,func,final_minus_estimate,-,macro,280,-14.84,-10.99,-4.68,-1.37,-0.20,11.14,22.44,30.15,30.91,3.55
bvp_lane,func,final_minus_estimate,-,port,1034,-12.08,-8.86,-7.49,-5.38,5.61,13.62,24.37,31.82,40.26,5.30
bvp_lane,func,final_minus_estimate,-,from_port,774,-11.83,-3.73,0.21,1.70,6.08,11.63,23.14,30.49,32.66,7.80
bvp_lane,func,final_minus_estimate,-,from_register,21632,-17.78,-7.52,-3.14,-0.18,0.66,2.47,9.88,16.89,40.26,1.72
bvp_lane,func,flat_minus_level,u_lane0,all,21370,-0.20,-0.10,-0.04,0.00,0.00,0.08,7.72,42.91,108.72,2.15
bvp_lane,func,flat_minus_level,u_lane0,scan_in,10526,-0.11,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,16.23,0.00
bvp_lane,func,flat_minus_level,u_lane0,data_in,10523,-0.20,-0.12,-0.07,0.00,0.09,6.20,29.33,48.52,108.72,4.36
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.04,0.06,0.07,-0.03
bvp_lane,func,flat_minus_level,u_lane0,from_port,772,8.87,11.84,18.64,26.71,35.25,43.94,65.33,95.93,108.72,37.07
bvp_lane,func,flat_minus_level,u_lane0,from_register,20598,-0.20,-0.10,-0.04,0.00,0.00,0.05,7.27,7.97,20.90,0.85
bvp_lane,func,flat_minus_level,u_lane1,all,21370,-0.20,-0.10,-0.04,0.00,0.00,0.08,7.72,116.41,248.14,4.67
bvp_lane,func,flat_minus_level,u_lane1,scan_in,10526,-0.11,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,71.85,0.01
bvp_lane,func,flat_minus_level,u_lane1,data_in,10523,-0.20,-0.12,-0.07,0.00,0.09,6.20,92.41,127.64,248.14,9.45
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.05,0.06,0.07,-0.03
bvp_lane,func,flat_minus_level,u_lane1,from_port,772,54.80,69.74,78.86,90.09,102.47,118.69,150.86,185.98,248.14,106.62
bvp_lane,func,flat_minus_level,u_lane1,from_register,20598,-0.20,-0.10,-0.04,0.00,0.00,0.06,7.27,7.97,20.90,0.85
bvp_lane,func,flat_minus_level,u_lane2,all,21370,-0.20,-0.10,-0.04,0.00,0.00,0.08,7.72,113.28,295.99,5.05
bvp_lane,func,flat_minus_level,u_lane2,scan_in,10526,-0.11,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,119.18,0.02
bvp_lane,func,flat_minus_level,u_lane2,data_in,10523,-0.20,-0.12,-0.07,0.00,0.09,6.20,85.33,203.53,295.99,10.23
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.05,0.06,0.07,-0.03
bvp_lane,func,flat_minus_level,u_lane2,from_port,772,47.11,61.88,71.47,82.69,96.56,116.04,247.48,275.67,295.99,117.34
bvp_lane,func,flat_minus_level,u_lane2,from_register,20598,-0.20,-0.10,-0.04,0.00,0.00,0.06,7.27,7.97,20.90,0.85
bvp_lane,func,flat_minus_level,u_lane3,all,21370,-0.20,-0.10,-0.04,0.00,0.00,0.08,7.72,102.86,359.18,5.11
bvp_lane,func,flat_minus_level,u_lane3,scan_in,10526,-0.11,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,188.23,0.03
bvp_lane,func,flat_minus_level,u_lane3,data_in,10523,-0.20,-0.12,-0.07,0.00,0.09,6.20,75.08,253.72,359.18,10.35
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.04,0.06,0.07,-0.03
bvp_lane,func,flat_minus_level,u_lane3,from_port,772,36.18,51.78,61.20,72.50,86.66,105.86,301.12,336.15,359.18,118.99
bvp_lane,func,flat_minus_level,u_lane3,from_register,20598,-0.20,-0.10,-0.04,0.00,0.00,0.05,7.27,7.97,20.90,0.85
bvp_lane,shift,final_minus_estimate,-,all,22407,-19.25,-7.49,-3.06,-0.15,0.72,2.74,10.53,19.38,40.26,1.93
bvp_lane,shift,final_minus_estimate,-,scan_in,10526,-17.78,-2.34,-0.98,-0.07,0.52,1.40,3.57,6.80,19.65,0.81
bvp_lane,shift,final_minus_estimate,-,data_in,10524,-15.63,-8.06,-3.32,-0.20,1.18,5.54,11.43,18.26,32.66,2.70
bvp_lane,shift,final_minus_estimate,-,macro,280,-14.84,-10.99,-4.68,-1.37,-0.20,11.14,22.44,30.15,30.91,3.55
bvp_lane,shift,final_minus_estimate,-,port,1036,-19.25,-9.09,-7.52,-5.39,5.59,13.62,24.37,31.80,40.26,5.25
bvp_lane,shift,final_minus_estimate,-,from_port,773,-11.83,-3.73,0.21,1.69,6.07,11.65,23.15,30.50,32.66,7.80
bvp_lane,shift,final_minus_estimate,-,from_register,21634,-19.25,-7.53,-3.14,-0.18,0.66,2.47,9.88,16.89,40.26,1.72
bvp_lane,shift,flat_minus_level,u_lane0,all,21369,-1.82,-0.10,-0.04,0.00,0.00,0.08,7.72,42.91,108.72,2.15
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,10526,-1.82,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,16.23,0.00
bvp_lane,shift,flat_minus_level,u_lane0,data_in,10522,-0.20,-0.12,-0.07,0.00,0.09,6.20,29.31,48.52,108.72,4.35
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.04,0.06,0.07,-0.03
bvp_lane,shift,flat_minus_level,u_lane0,from_port,771,8.87,11.84,18.64,26.71,35.25,43.94,65.35,95.96,108.72,37.07
bvp_lane,shift,flat_minus_level,u_lane0,from_register,20598,-1.82,-0.10,-0.04,0.00,0.00,0.05,7.27,7.95,15.71,0.84
bvp_lane,shift,flat_minus_level,u_lane1,all,21369,-1.82,-0.10,-0.04,0.00,0.00,0.08,7.72,116.34,248.14,4.66
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,10526,-1.82,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,71.85,0.01
bvp_lane,shift,flat_minus_level,u_lane1,data_in,10522,-0.20,-0.12,-0.07,0.00,0.09,6.20,92.40,127.64,248.14,9.44
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.05,0.06,0.07,-0.03
bvp_lane,shift,flat_minus_level,u_lane1,from_port,771,54.80,69.70,78.84,90.09,102.41,118.63,150.88,185.99,248.14,106.61
bvp_lane,shift,flat_minus_level,u_lane1,from_register,20598,-1.82,-0.10,-0.04,0.00,0.00,0.06,7.27,7.95,15.71,0.84
bvp_lane,shift,flat_minus_level,u_lane2,all,21369,-1.82,-0.10,-0.04,0.00,0.00,0.08,7.72,113.02,295.99,5.04
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,10526,-1.82,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,119.18,0.02
bvp_lane,shift,flat_minus_level,u_lane2,data_in,10522,-0.20,-0.12,-0.07,0.00,0.09,6.20,85.20,203.53,295.99,10.21
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.05,0.06,0.07,-0.03
bvp_lane,shift,flat_minus_level,u_lane2,from_port,771,47.11,61.83,71.46,82.68,96.55,115.97,247.49,275.68,295.99,117.26
bvp_lane,shift,flat_minus_level,u_lane2,from_register,20598,-1.82,-0.10,-0.04,0.00,0.00,0.06,7.27,7.95,15.71,0.84
bvp_lane,shift,flat_minus_level,u_lane3,all,21369,-1.82,-0.10,-0.04,0.00,0.00,0.08,7.72,102.76,359.18,5.10
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,10526,-1.82,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,188.23,0.03
bvp_lane,shift,flat_minus_level,u_lane3,data_in,10522,-0.20,-0.12,-0.07,0.00,0.09,6.20,75.06,253.20,359.18,10.32
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.15,-0.14,-0.11,-0.06,-0.03,-0.01,0.04,0.06,0.07,-0.03
bvp_lane,shift,flat_minus_level,u_lane3,from_port,771,36.18,51.73,61.19,72.49,86.63,105.82,301.14,336.17,359.18,118.80
bvp_lane,shift,flat_minus_level,u_lane3,from_register,20598,-1.82,-0.10,-0.04,0.00,0.00,0.05,7.27,7.95,15.71,0.84
