level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,fast,all,all,16224,-121.39,-21.58,-9.04,-0.97,0.00,1.03,6.62,15.78,27.18,-0.32
bvp_row_builder,func,fast,all,self,587,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,all,leaf,5254,-3.83,-1.55,-0.76,-0.13,0.00,0.13,0.72,1.43,3.32,-0.01
bvp_row_builder,func,fast,all,clock_gate,2541,-10.26,-6.85,-4.25,-1.08,0.27,1.67,5.98,7.70,9.67,0.41
bvp_row_builder,func,fast,all,branch,7842,-121.39,-28.39,-14.51,-3.45,-0.07,2.42,11.79,23.28,27.18,-0.78
bvp_row_builder,func,fast,functional,all,5583,-121.39,-12.91,-7.77,-1.26,0.06,2.28,8.31,14.36,17.65,0.42
bvp_row_builder,func,fast,functional,self,587,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,functional,leaf,436,-3.77,-2.56,-1.42,-0.58,-0.07,0.27,1.22,1.66,2.08,-0.14
bvp_row_builder,func,fast,functional,clock_gate,1641,-10.26,-7.27,-5.22,-1.12,0.45,2.14,6.76,8.05,9.67,0.65
bvp_row_builder,func,fast,functional,branch,2919,-121.39,-14.72,-9.95,-2.80,0.85,4.14,12.31,15.39,17.65,0.45
bvp_row_builder,func,fast,scan_hop,all,9081,-25.85,-11.02,-4.16,-0.43,0.00,0.44,4.20,11.03,27.18,-0.00
bvp_row_builder,func,fast,scan_hop,leaf,4818,-3.83,-1.42,-0.65,-0.11,0.00,0.12,0.66,1.36,3.32,0.00
bvp_row_builder,func,fast,scan_hop,clock_gate,900,-8.74,-5.46,-3.50,-1.03,-0.01,1.05,3.32,5.23,7.39,-0.03
bvp_row_builder,func,fast,scan_hop,branch,3363,-25.85,-15.55,-8.31,-1.98,0.02,2.01,7.92,16.19,27.18,0.00
bvp_row_builder,func,fast,macro,all,1560,-35.60,-33.98,-27.91,-12.40,-3.47,0.97,22.96,24.74,25.26,-4.77
bvp_row_builder,func,fast,macro,branch,1560,-35.60,-33.98,-27.91,-12.40,-3.47,0.97,22.96,24.74,25.26,-4.77
bvp_row_builder,func,slow,all,all,16212,-222.08,-23.23,-9.48,-1.58,0.00,0.97,9.33,19.45,55.50,-0.51
bvp_row_builder,func,slow,all,self,589,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,all,leaf,5253,-3.84,-1.41,-0.68,-0.12,0.00,0.12,0.65,1.29,3.09,-0.01
bvp_row_builder,func,slow,all,clock_gate,2544,-11.29,-6.94,-4.28,-1.24,0.11,1.45,4.66,6.24,9.64,0.11
bvp_row_builder,func,slow,all,branch,7826,-222.08,-60.58,-15.15,-5.42,-0.81,3.73,14.31,53.42,55.50,-1.09
bvp_row_builder,func,slow,functional,all,5571,-222.08,-13.15,-8.51,-2.70,0.00,1.44,10.67,18.74,21.74,-0.28
bvp_row_builder,func,slow,functional,self,589,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,functional,leaf,435,-3.75,-2.60,-1.21,-0.50,-0.07,0.24,1.12,1.50,1.87,-0.12
bvp_row_builder,func,slow,functional,clock_gate,1644,-10.03,-6.94,-4.57,-1.32,0.25,1.73,5.27,6.34,9.64,0.20
bvp_row_builder,func,slow,functional,branch,2903,-222.08,-14.30,-11.12,-4.97,-1.22,3.44,15.09,19.38,21.74,-0.63
bvp_row_builder,func,slow,scan_hop,all,9081,-29.32,-13.83,-6.37,-0.47,0.00,0.45,6.30,13.68,30.51,-0.00
bvp_row_builder,func,slow,scan_hop,leaf,4818,-3.84,-1.31,-0.59,-0.10,0.00,0.11,0.61,1.26,3.09,0.00
bvp_row_builder,func,slow,scan_hop,clock_gate,900,-11.29,-6.88,-3.35,-1.12,-0.04,1.15,3.21,5.39,9.44,-0.05
bvp_row_builder,func,slow,scan_hop,branch,3363,-29.32,-19.17,-10.33,-3.61,0.01,3.62,10.44,18.91,30.51,0.01
bvp_row_builder,func,slow,macro,all,1560,-70.10,-68.68,-59.81,-11.45,-4.11,4.23,53.45,55.02,55.50,-4.31
bvp_row_builder,func,slow,macro,branch,1560,-70.10,-68.68,-59.81,-11.45,-4.11,4.23,53.45,55.02,55.50,-4.31
bvp_row_builder,func,typical,all,all,16237,-158.06,-22.76,-8.99,-1.09,0.00,0.99,7.06,16.84,35.62,-0.39
bvp_row_builder,func,typical,all,self,586,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,all,leaf,5254,-3.81,-1.46,-0.71,-0.12,0.00,0.12,0.68,1.35,3.16,-0.01
bvp_row_builder,func,typical,all,clock_gate,2542,-10.43,-6.42,-4.35,-1.21,0.21,1.64,5.43,7.00,9.92,0.29
bvp_row_builder,func,typical,all,branch,7855,-158.06,-38.63,-14.71,-3.97,-0.18,2.83,10.86,33.36,35.62,-0.89
bvp_row_builder,func,typical,functional,all,5596,-158.06,-12.91,-7.61,-1.53,0.00,2.16,9.75,15.94,19.21,0.20
bvp_row_builder,func,typical,functional,self,586,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,functional,leaf,436,-3.75,-2.59,-1.27,-0.53,-0.06,0.25,1.15,1.57,1.95,-0.13
bvp_row_builder,func,typical,functional,clock_gate,1642,-10.43,-7.10,-4.83,-1.31,0.40,2.05,6.00,7.42,9.92,0.48
bvp_row_builder,func,typical,functional,branch,2932,-158.06,-13.99,-10.02,-3.43,0.12,3.66,11.19,16.64,19.21,0.14
bvp_row_builder,func,typical,scan_hop,all,9081,-27.56,-11.06,-4.79,-0.43,0.00,0.42,4.78,10.95,28.81,-0.00
bvp_row_builder,func,typical,scan_hop,leaf,4818,-3.81,-1.36,-0.62,-0.10,0.00,0.11,0.62,1.30,3.16,0.00
bvp_row_builder,func,typical,scan_hop,clock_gate,900,-8.11,-5.23,-3.54,-1.06,-0.04,1.09,3.26,4.88,6.85,-0.04
bvp_row_builder,func,typical,scan_hop,branch,3363,-27.56,-15.68,-9.09,-2.46,0.04,2.52,8.73,16.00,28.81,0.00
bvp_row_builder,func,typical,macro,all,1560,-46.70,-45.42,-38.21,-13.18,-4.70,1.41,33.44,35.13,35.62,-4.75
bvp_row_builder,func,typical,macro,branch,1560,-46.70,-45.42,-38.21,-13.18,-4.70,1.41,33.44,35.13,35.62,-4.75
bvp_row_builder,shift,fast,all,all,16224,-121.39,-21.58,-9.04,-0.97,0.00,1.03,6.62,15.78,27.18,-0.32
bvp_row_builder,shift,fast,all,self,587,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,all,leaf,5254,-3.83,-1.55,-0.76,-0.13,0.00,0.13,0.72,1.43,3.32,-0.01
bvp_row_builder,shift,fast,all,clock_gate,2541,-10.26,-6.85,-4.25,-1.08,0.27,1.67,5.98,7.70,9.67,0.41
bvp_row_builder,shift,fast,all,branch,7842,-121.39,-28.39,-14.51,-3.45,-0.07,2.42,11.79,23.28,27.18,-0.78
bvp_row_builder,shift,fast,functional,all,5583,-121.39,-12.91,-7.77,-1.26,0.06,2.28,8.31,14.36,17.65,0.42
bvp_row_builder,shift,fast,functional,self,587,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,functional,leaf,436,-3.77,-2.56,-1.42,-0.58,-0.07,0.27,1.22,1.66,2.08,-0.14
bvp_row_builder,shift,fast,functional,clock_gate,1641,-10.26,-7.27,-5.22,-1.12,0.45,2.14,6.76,8.05,9.67,0.65
bvp_row_builder,shift,fast,functional,branch,2919,-121.39,-14.72,-9.95,-2.80,0.85,4.14,12.31,15.39,17.65,0.45
bvp_row_builder,shift,fast,scan_hop,all,9081,-25.85,-11.02,-4.16,-0.43,0.00,0.44,4.20,11.03,27.18,-0.00
bvp_row_builder,shift,fast,scan_hop,leaf,4818,-3.83,-1.42,-0.65,-0.11,0.00,0.12,0.66,1.36,3.32,0.00
bvp_row_builder,shift,fast,scan_hop,clock_gate,900,-8.74,-5.46,-3.50,-1.03,-0.01,1.05,3.32,5.23,7.39,-0.03
bvp_row_builder,shift,fast,scan_hop,branch,3363,-25.85,-15.55,-8.31,-1.98,0.02,2.01,7.92,16.19,27.18,0.00
bvp_row_builder,shift,fast,macro,all,1560,-35.60,-33.98,-27.91,-12.40,-3.47,0.97,22.96,24.74,25.26,-4.77
bvp_row_builder,shift,fast,macro,branch,1560,-35.60,-33.98,-27.91,-12.40,-3.47,0.97,22.96,24.74,25.26,-4.77
bvp_row_builder,shift,slow,all,all,16212,-222.08,-23.23,-9.48,-1.58,0.00,0.97,9.33,19.45,55.50,-0.51
bvp_row_builder,shift,slow,all,self,589,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,all,leaf,5253,-3.84,-1.41,-0.68,-0.12,0.00,0.12,0.65,1.29,3.09,-0.01
bvp_row_builder,shift,slow,all,clock_gate,2544,-11.29,-6.94,-4.28,-1.24,0.11,1.45,4.66,6.24,9.64,0.11
bvp_row_builder,shift,slow,all,branch,7826,-222.08,-60.58,-15.15,-5.42,-0.81,3.73,14.31,53.42,55.50,-1.09
bvp_row_builder,shift,slow,functional,all,5571,-222.08,-13.15,-8.51,-2.70,0.00,1.44,10.67,18.74,21.74,-0.28
bvp_row_builder,shift,slow,functional,self,589,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,functional,leaf,435,-3.75,-2.60,-1.21,-0.50,-0.07,0.24,1.12,1.50,1.87,-0.12
bvp_row_builder,shift,slow,functional,clock_gate,1644,-10.03,-6.94,-4.57,-1.32,0.24,1.73,5.27,6.34,9.64,0.20
bvp_row_builder,shift,slow,functional,branch,2903,-222.08,-14.30,-11.12,-4.97,-1.22,3.44,15.09,19.38,21.74,-0.63
bvp_row_builder,shift,slow,scan_hop,all,9081,-29.32,-13.83,-6.37,-0.47,0.00,0.45,6.30,13.68,30.51,-0.00
bvp_row_builder,shift,slow,scan_hop,leaf,4818,-3.84,-1.31,-0.59,-0.10,0.00,0.11,0.61,1.26,3.09,0.00
bvp_row_builder,shift,slow,scan_hop,clock_gate,900,-11.29,-6.88,-3.35,-1.12,-0.04,1.15,3.21,5.39,9.44,-0.05
bvp_row_builder,shift,slow,scan_hop,branch,3363,-29.32,-19.17,-10.33,-3.61,0.01,3.62,10.44,18.91,30.51,0.01
bvp_row_builder,shift,slow,macro,all,1560,-70.10,-68.68,-59.81,-11.45,-4.11,4.23,53.45,55.02,55.50,-4.31
bvp_row_builder,shift,slow,macro,branch,1560,-70.10,-68.68,-59.81,-11.45,-4.11,4.23,53.45,55.02,55.50,-4.31
bvp_row_builder,shift,typical,all,all,16237,-158.06,-22.76,-8.99,-1.09,0.00,0.99,7.06,16.84,35.62,-0.39
bvp_row_builder,shift,typical,all,self,586,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,all,leaf,5253,-3.81,-1.46,-0.71,-0.12,0.00,0.12,0.68,1.35,3.16,-0.01
bvp_row_builder,shift,typical,all,clock_gate,2543,-10.43,-6.42,-4.35,-1.21,0.21,1.64,5.43,7.00,9.92,0.29
bvp_row_builder,shift,typical,all,branch,7855,-158.06,-38.63,-14.71,-3.97,-0.18,2.83,10.86,33.36,35.62,-0.89
bvp_row_builder,shift,typical,functional,all,5596,-158.06,-12.91,-7.61,-1.53,0.00,2.16,9.75,15.94,19.21,0.20
bvp_row_builder,shift,typical,functional,self,586,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,functional,leaf,435,-3.75,-2.59,-1.28,-0.53,-0.06,0.25,1.15,1.57,1.95,-0.13
bvp_row_builder,shift,typical,functional,clock_gate,1643,-10.43,-7.10,-4.83,-1.31,0.40,2.05,6.00,7.42,9.92,0.48
bvp_row_builder,shift,typical,functional,branch,2932,-158.06,-13.99,-10.02,-3.43,0.12,3.66,11.19,16.64,19.21,0.14
bvp_row_builder,shift,typical,scan_hop,all,9081,-27.56,-11.06,-4.79,-0.43,0.00,0.42,4.78,10.95,28.81,-0.00
bvp_row_builder,shift,typical,scan_hop,leaf,4818,-3.81,-1.36,-0.62,-0.10,0.00,0.11,0.62,1.30,3.16,0.00
bvp_row_builder,shift,typical,scan_hop,clock_gate,900,-8.11,-5.23,-3.54,-1.06,-0.04,1.09,3.26,4.88,6.85,-0.04
bvp_row_builder,shift,typical,scan_hop,branch,3363,-27.56,-15.68,-9.09,-2.46,0.04,2.52,8.73,16.00,28.81,0.00
bvp_row_builder,shift,typical,macro,all,1560,-46.70,-45.42,-38.21,-13.18,-4.70,1.41,33.44,35.13,35.62,-4.75
bvp_row_builder,shift,typical,macro,branch,1560,-46.70,-45.42,-38.21,-13.18,-4.70,1.41,33.44,35.13,35.62,-4.75
