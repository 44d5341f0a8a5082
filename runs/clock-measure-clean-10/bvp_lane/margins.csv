level,mode,measure,instance,endpoints_of,endpoints,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,final_minus_estimate,-,all,24074,-17.88,-12.34,-3.69,-0.14,0.55,2.47,14.18,21.96,45.77,2.16
bvp_lane,func,final_minus_estimate,-,scan_in,11358,-11.47,-2.41,-0.90,-0.10,0.33,0.92,3.19,6.77,17.50,0.59
bvp_lane,func,final_minus_estimate,-,data_in,11357,-17.88,-10.27,-4.28,-0.14,1.21,7.61,16.06,22.52,40.91,3.63
bvp_lane,func,final_minus_estimate,-,macro,280,-14.71,-11.70,-2.81,0.42,4.30,9.69,29.08,34.87,45.77,6.95
bvp_lane,func,final_minus_estimate,-,port,1034,-17.87,-15.20,-14.22,-11.63,-0.33,14.58,24.46,30.53,40.50,1.88
bvp_lane,func,final_minus_estimate,-,from_port,774,-17.10,-5.50,-1.93,2.71,7.78,14.89,23.21,30.37,40.91,9.13
bvp_lane,func,final_minus_estimate,-,from_register,23300,-17.88,-12.46,-3.78,-0.15,0.52,2.11,13.40,20.56,45.77,1.92
bvp_lane,func,flat_minus_level,u_lane0,all,23038,-19.60,-0.09,-0.03,0.00,0.01,0.55,9.80,41.94,95.86,2.70
bvp_lane,func,flat_minus_level,u_lane0,scan_in,11358,-19.60,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,20.96,-0.00
bvp_lane,func,flat_minus_level,u_lane0,data_in,11355,-0.26,-0.12,-0.05,0.04,0.60,7.75,28.97,47.19,95.86,5.47
bvp_lane,func,flat_minus_level,u_lane0,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,func,flat_minus_level,u_lane0,from_port,772,-19.60,13.09,18.17,28.53,35.53,43.40,59.12,81.29,95.86,36.74
bvp_lane,func,flat_minus_level,u_lane0,from_register,22266,-0.26,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,21.00,1.52
bvp_lane,func,flat_minus_level,u_lane1,all,23038,-0.26,-0.09,-0.03,0.00,0.01,0.55,9.80,135.30,198.79,5.65
bvp_lane,func,flat_minus_level,u_lane1,scan_in,11358,-0.09,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,93.43,0.01
bvp_lane,func,flat_minus_level,u_lane1,data_in,11355,-0.26,-0.12,-0.05,0.04,0.60,7.75,113.09,143.57,198.79,11.45
bvp_lane,func,flat_minus_level,u_lane1,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,func,flat_minus_level,u_lane1,from_port,772,51.70,78.00,87.97,112.52,127.42,136.72,156.79,182.21,198.79,124.80
bvp_lane,func,flat_minus_level,u_lane1,from_register,22266,-0.26,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,21.00,1.52
bvp_lane,func,flat_minus_level,u_lane2,all,23038,-0.26,-0.09,-0.03,0.00,0.01,0.55,9.80,127.92,310.52,5.83
bvp_lane,func,flat_minus_level,u_lane2,scan_in,11358,-0.09,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,164.31,0.02
bvp_lane,func,flat_minus_level,u_lane2,data_in,11355,-0.26,-0.12,-0.05,0.04,0.60,7.75,102.62,196.58,310.52,11.79
bvp_lane,func,flat_minus_level,u_lane2,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,func,flat_minus_level,u_lane2,from_port,772,38.11,65.01,74.43,101.47,116.93,131.70,243.70,271.12,310.52,130.02
bvp_lane,func,flat_minus_level,u_lane2,from_register,22266,-0.26,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,21.00,1.52
bvp_lane,func,flat_minus_level,u_lane3,all,23038,-0.26,-0.09,-0.03,0.00,0.01,0.55,9.80,128.76,363.66,6.23
bvp_lane,func,flat_minus_level,u_lane3,scan_in,11358,-0.09,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,118.40,0.02
bvp_lane,func,flat_minus_level,u_lane3,data_in,11355,-0.26,-0.12,-0.05,0.04,0.60,7.75,102.99,250.80,363.66,12.62
bvp_lane,func,flat_minus_level,u_lane3,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,func,flat_minus_level,u_lane3,from_port,772,39.84,65.11,75.29,102.00,118.24,133.06,306.71,339.59,363.66,142.08
bvp_lane,func,flat_minus_level,u_lane3,from_register,22266,-0.26,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,21.00,1.52
bvp_lane,shift,final_minus_estimate,-,all,24075,-27.41,-12.41,-3.70,-0.14,0.55,2.46,14.18,21.96,45.77,2.15
bvp_lane,shift,final_minus_estimate,-,scan_in,11358,-11.47,-2.41,-0.90,-0.10,0.33,0.92,3.19,6.77,17.50,0.59
bvp_lane,shift,final_minus_estimate,-,data_in,11356,-17.88,-10.27,-4.28,-0.14,1.21,7.61,16.06,22.52,40.91,3.63
bvp_lane,shift,final_minus_estimate,-,macro,280,-14.71,-11.70,-2.81,0.42,4.30,9.69,29.08,34.87,45.77,6.95
bvp_lane,shift,final_minus_estimate,-,port,1036,-27.41,-15.22,-14.23,-11.67,-0.38,14.55,24.46,30.53,40.50,1.84
bvp_lane,shift,final_minus_estimate,-,from_port,773,-17.10,-5.50,-1.93,2.70,7.82,14.90,23.22,30.38,40.91,9.14
bvp_lane,shift,final_minus_estimate,-,from_register,23302,-27.41,-12.47,-3.78,-0.15,0.52,2.11,13.40,20.56,45.77,1.92
bvp_lane,shift,flat_minus_level,u_lane0,all,23037,-19.60,-0.09,-0.03,0.00,0.01,0.54,9.79,41.94,95.86,2.70
bvp_lane,shift,flat_minus_level,u_lane0,scan_in,11358,-19.60,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,20.96,-0.00
bvp_lane,shift,flat_minus_level,u_lane0,data_in,11354,-0.26,-0.12,-0.05,0.04,0.59,7.75,28.92,47.20,95.86,5.47
bvp_lane,shift,flat_minus_level,u_lane0,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,shift,flat_minus_level,u_lane0,from_port,771,-19.60,13.09,18.17,28.52,35.53,43.41,59.18,81.37,95.86,36.74
bvp_lane,shift,flat_minus_level,u_lane0,from_register,22266,-2.49,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,15.17,1.52
bvp_lane,shift,flat_minus_level,u_lane1,all,23037,-2.49,-0.09,-0.03,0.00,0.01,0.55,9.80,135.30,198.79,5.65
bvp_lane,shift,flat_minus_level,u_lane1,scan_in,11358,-2.49,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,93.43,0.01
bvp_lane,shift,flat_minus_level,u_lane1,data_in,11354,-0.26,-0.12,-0.05,0.04,0.59,7.75,113.10,143.57,198.79,11.44
bvp_lane,shift,flat_minus_level,u_lane1,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,shift,flat_minus_level,u_lane1,from_port,771,51.70,77.99,87.97,112.61,127.46,136.72,156.80,182.21,198.79,124.85
bvp_lane,shift,flat_minus_level,u_lane1,from_register,22266,-2.49,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,15.17,1.52
bvp_lane,shift,flat_minus_level,u_lane2,all,23037,-2.49,-0.09,-0.03,0.00,0.01,0.55,9.80,127.75,310.52,5.82
bvp_lane,shift,flat_minus_level,u_lane2,scan_in,11358,-2.49,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,164.31,0.02
bvp_lane,shift,flat_minus_level,u_lane2,data_in,11354,-0.26,-0.12,-0.05,0.04,0.59,7.75,102.59,196.58,310.52,11.77
bvp_lane,shift,flat_minus_level,u_lane2,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,shift,flat_minus_level,u_lane2,from_port,771,38.11,65.00,74.42,101.45,116.90,131.53,243.75,271.12,310.52,129.94
bvp_lane,shift,flat_minus_level,u_lane2,from_register,22266,-2.49,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,15.17,1.52
bvp_lane,shift,flat_minus_level,u_lane3,all,23037,-2.49,-0.09,-0.03,0.00,0.01,0.55,9.80,128.47,363.66,6.22
bvp_lane,shift,flat_minus_level,u_lane3,scan_in,11358,-2.49,-0.03,-0.02,0.00,0.00,0.00,0.01,0.02,118.40,0.02
bvp_lane,shift,flat_minus_level,u_lane3,data_in,11354,-0.26,-0.12,-0.05,0.04,0.59,7.75,102.83,250.81,363.66,12.59
bvp_lane,shift,flat_minus_level,u_lane3,macro,280,-0.16,-0.16,-0.13,-0.05,-0.02,-0.01,0.01,0.02,0.03,-0.03
bvp_lane,shift,flat_minus_level,u_lane3,from_port,771,39.84,65.11,75.26,101.99,118.23,133.05,306.72,339.59,363.66,141.96
bvp_lane,shift,flat_minus_level,u_lane3,from_register,22266,-2.49,-0.09,-0.03,0.00,0.00,0.29,7.88,10.18,15.17,1.52
