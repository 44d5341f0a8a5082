level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,27302,-23.60,-9.68,-3.10,-0.09,0.74,2.92,12.30,19.69,48.46,2.13
bvp_lane,func,final_minus_estimate,-,scan_in,12956,-14.06,-2.29,-0.83,-0.02,0.47,1.24,3.68,7.36,30.33,0.81
bvp_lane,func,final_minus_estimate,-,data_in,12955,-23.60,-9.12,-3.78,-0.17,1.52,6.73,13.70,18.93,31.51,3.24
bvp_lane,func,final_minus_estimate,-,macro,280,-11.59,-10.42,-3.29,-1.23,2.12,6.97,24.26,31.83,33.52,4.49
bvp_lane,func,final_minus_estimate,-,port,1034,-21.13,-14.76,-11.42,-8.59,4.54,14.45,27.18,35.06,48.46,4.32
bvp_lane,func,final_minus_estimate,-,from_port,774,-11.06,-3.51,0.02,2.40,7.14,11.81,19.79,24.84,31.51,7.94
bvp_lane,func,final_minus_estimate,-,from_register,26528,-23.60,-9.76,-3.17,-0.11,0.70,2.61,11.83,18.94,48.46,1.96
bvp_lane,func,flat_minus_level,u_lane0,all,26266,-24.89,-0.11,-0.06,0.00,0.00,0.09,9.15,45.82,102.02,2.39
bvp_lane,func,flat_minus_level,u_lane0,scan_in,12956,-24.89,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,0.09,-0.00
bvp_lane,func,flat_minus_level,u_lane0,data_in,12953,-0.26,-0.13,-0.08,-0.01,0.09,7.76,27.83,51.94,102.02,4.84
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,func,flat_minus_level,u_lane0,from_port,772,-24.89,18.17,22.39,31.13,39.08,49.03,66.50,90.47,102.02,41.01
bvp_lane,func,flat_minus_level,u_lane0,from_register,25494,-0.26,-0.11,-0.06,0.00,0.00,0.06,7.88,10.73,20.54,1.22
bvp_lane,func,flat_minus_level,u_lane1,all,26266,-0.26,-0.11,-0.06,0.00,0.00,0.09,9.16,119.04,204.68,4.49
bvp_lane,func,flat_minus_level,u_lane1,scan_in,12956,-0.12,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,72.57,0.01
bvp_lane,func,flat_minus_level,u_lane1,data_in,12953,-0.26,-0.13,-0.08,-0.01,0.09,7.76,92.32,128.64,204.68,9.08
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,func,flat_minus_level,u_lane1,from_port,772,42.36,69.38,80.21,99.69,112.25,124.17,146.55,169.35,204.68,112.34
bvp_lane,func,flat_minus_level,u_lane1,from_register,25494,-0.26,-0.11,-0.06,0.00,0.00,0.06,7.88,10.73,20.54,1.22
bvp_lane,func,flat_minus_level,u_lane2,all,26266,-0.26,-0.11,-0.06,0.00,0.00,0.09,9.16,115.26,310.05,4.73
bvp_lane,func,flat_minus_level,u_lane2,scan_in,12956,-0.12,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,205.98,0.03
bvp_lane,func,flat_minus_level,u_lane2,data_in,12953,-0.26,-0.13,-0.08,-0.01,0.09,7.76,86.80,170.81,310.05,9.56
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,func,flat_minus_level,u_lane2,from_port,772,42.36,60.87,72.85,93.05,106.51,122.59,228.53,260.49,310.05,120.77
bvp_lane,func,flat_minus_level,u_lane2,from_register,25494,-0.26,-0.11,-0.06,0.00,0.00,0.06,7.88,10.73,20.54,1.22
bvp_lane,func,flat_minus_level,u_lane3,all,26266,-0.26,-0.11,-0.06,0.00,0.00,0.09,9.16,121.84,388.79,5.22
bvp_lane,func,flat_minus_level,u_lane3,scan_in,12956,-0.12,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,174.38,0.02
bvp_lane,func,flat_minus_level,u_lane3,data_in,12953,-0.26,-0.13,-0.08,-0.01,0.09,7.76,92.52,215.83,388.79,10.55
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,func,flat_minus_level,u_lane3,from_port,772,42.36,67.35,79.46,100.04,113.37,129.31,291.87,321.25,388.79,137.26
bvp_lane,func,flat_minus_level,u_lane3,from_register,25494,-0.26,-0.11,-0.06,0.00,0.00,0.06,7.88,10.73,20.54,1.22
bvp_lane,shift,final_minus_estimate,-,all,27303,-23.60,-9.69,-3.10,-0.09,0.74,2.92,12.30,19.69,48.46,2.13
bvp_lane,shift,final_minus_estimate,-,scan_in,12956,-14.06,-2.29,-0.83,-0.02,0.47,1.24,3.68,7.36,30.33,0.81
bvp_lane,shift,final_minus_estimate,-,data_in,12954,-23.60,-9.12,-3.78,-0.18,1.52,6.73,13.70,18.93,31.51,3.24
bvp_lane,shift,final_minus_estimate,-,macro,280,-11.59,-10.42,-3.29,-1.23,2.12,6.97,24.26,31.83,33.52,4.49
bvp_lane,shift,final_minus_estimate,-,port,1036,-21.13,-15.03,-11.45,-8.59,4.52,14.44,27.18,35.05,48.46,4.29
bvp_lane,shift,final_minus_estimate,-,from_port,773,-11.06,-3.51,0.02,2.39,7.15,11.81,19.79,24.85,31.51,7.94
bvp_lane,shift,final_minus_estimate,-,from_register,26530,-23.60,-9.78,-3.18,-0.11,0.70,2.61,11.83,18.94,48.46,1.96
bvp_lane,shift,flat_minus_level,u_lane0,all,26265,-24.89,-0.11,-0.06,0.00,0.00,0.09,9.14,45.75,102.02,2.38
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,12956,-24.89,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,0.09,-0.00
bvp_lane,shift,flat_minus_level,u_lane0,data_in,12952,-0.26,-0.13,-0.08,-0.01,0.09,7.76,27.77,51.91,102.02,4.83
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,shift,flat_minus_level,u_lane0,from_port,771,-24.89,18.16,22.38,31.12,39.07,49.01,66.13,90.48,102.02,40.97
bvp_lane,shift,flat_minus_level,u_lane0,from_register,25494,-0.51,-0.11,-0.06,0.00,0.00,0.06,7.88,10.72,14.98,1.22
bvp_lane,shift,flat_minus_level,u_lane1,all,26265,-0.51,-0.11,-0.06,0.00,0.00,0.09,9.15,119.04,204.68,4.48
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,12956,-0.51,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,72.57,0.01
bvp_lane,shift,flat_minus_level,u_lane1,data_in,12952,-0.26,-0.13,-0.08,-0.01,0.09,7.76,92.25,128.64,204.68,9.07
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,shift,flat_minus_level,u_lane1,from_port,771,42.36,69.37,80.21,99.69,112.18,124.17,146.56,169.37,204.68,112.33
bvp_lane,shift,flat_minus_level,u_lane1,from_register,25494,-0.51,-0.11,-0.06,0.00,0.00,0.06,7.88,10.72,14.98,1.22
bvp_lane,shift,flat_minus_level,u_lane2,all,26265,-0.51,-0.11,-0.06,0.00,0.00,0.09,9.15,115.20,310.05,4.72
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,12956,-0.51,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,205.98,0.03
bvp_lane,shift,flat_minus_level,u_lane2,data_in,12952,-0.26,-0.13,-0.08,-0.01,0.09,7.76,86.57,169.14,310.05,9.54
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,shift,flat_minus_level,u_lane2,from_port,771,42.36,60.87,72.84,93.01,106.44,122.51,228.55,260.51,310.05,120.66
bvp_lane,shift,flat_minus_level,u_lane2,from_register,25494,-0.51,-0.11,-0.06,0.00,0.00,0.06,7.88,10.72,14.98,1.22
bvp_lane,shift,flat_minus_level,u_lane3,all,26265,-0.51,-0.11,-0.06,0.00,0.00,0.09,9.15,121.74,388.79,5.21
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,12956,-0.51,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,174.38,0.02
bvp_lane,shift,flat_minus_level,u_lane3,data_in,12952,-0.26,-0.13,-0.08,-0.01,0.09,7.76,92.45,215.46,388.79,10.53
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.16,-0.15,-0.13,-0.06,-0.04,-0.02,0.01,0.02,0.05,-0.05
bvp_lane,shift,flat_minus_level,u_lane3,from_port,771,42.36,67.35,79.46,100.02,113.34,128.99,291.98,321.26,388.79,137.11
bvp_lane,shift,flat_minus_level,u_lane3,from_register,25494,-0.51,-0.11,-0.06,0.00,0.00,0.06,7.88,10.72,14.98,1.22
