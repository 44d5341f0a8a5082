level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,22266,-85.09,-13.03,-7.18,-0.42,0.00,0.31,14.36,22.26,80.96,0.49
bvp_lane,func,fast,all,self,1609,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,11038,-5.71,-1.74,-0.69,-0.10,0.01,0.11,0.70,1.73,5.78,0.01
bvp_lane,func,fast,all,clock_gate,294,-16.93,-9.79,-6.29,-1.85,0.06,2.04,6.85,10.87,15.02,0.11
bvp_lane,func,fast,all,branch,9325,-85.09,-69.08,-10.55,-3.48,-0.22,5.08,19.20,25.64,80.96,1.15
bvp_lane,func,fast,functional,all,10460,-76.19,-13.76,-9.51,-2.22,0.00,2.51,18.10,23.57,29.04,1.19
bvp_lane,func,fast,functional,self,1609,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,158,-2.68,-1.37,-0.46,-0.10,0.06,0.52,1.29,2.18,2.30,0.21
bvp_lane,func,fast,functional,branch,8693,-76.19,-14.30,-10.14,-3.41,-0.26,5.62,18.88,23.92,29.04,1.43
bvp_lane,func,fast,scan_hop,all,11356,-16.93,-2.93,-0.86,-0.11,0.01,0.12,0.84,2.49,15.02,-0.00
bvp_lane,func,fast,scan_hop,leaf,10880,-5.71,-1.74,-0.69,-0.10,0.01,0.11,0.68,1.70,5.78,0.00
bvp_lane,func,fast,scan_hop,clock_gate,294,-16.93,-9.79,-6.29,-1.85,0.06,2.04,6.85,10.87,15.02,0.11
bvp_lane,func,fast,scan_hop,branch,182,-11.21,-10.08,-6.92,-1.21,-0.09,0.97,4.17,6.22,7.93,-0.53
bvp_lane,func,fast,macro,all,450,-85.09,-74.66,-73.84,-6.08,0.44,3.50,66.64,69.01,80.96,-3.60
bvp_lane,func,fast,macro,branch,450,-85.09,-74.66,-73.84,-6.08,0.44,3.50,66.64,69.01,80.96,-3.60
bvp_lane,func,slow,all,all,22253,-150.09,-15.43,-7.35,-0.33,0.00,0.42,9.38,18.11,151.43,-0.00
bvp_lane,func,slow,all,self,1491,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,11026,-5.85,-1.70,-0.65,-0.09,0.01,0.10,0.66,1.64,5.93,0.00
bvp_lane,func,slow,all,clock_gate,294,-17.07,-11.37,-8.38,-2.21,-0.10,2.28,8.83,13.70,15.39,0.12
bvp_lane,func,slow,all,branch,9442,-150.09,-135.63,-10.56,-2.89,0.17,4.06,14.16,22.82,151.43,-0.02
bvp_lane,func,slow,functional,all,10447,-147.34,-19.23,-9.81,-1.92,0.00,2.65,13.09,19.39,28.49,0.12
bvp_lane,func,slow,functional,self,1491,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,146,-2.47,-1.46,-0.49,-0.09,0.06,0.40,1.03,1.84,2.06,0.15
bvp_lane,func,slow,functional,branch,8810,-147.34,-23.33,-10.24,-2.74,0.15,3.76,13.80,19.93,28.49,0.14
bvp_lane,func,slow,scan_hop,all,11356,-17.07,-3.39,-0.84,-0.10,0.01,0.11,0.80,2.88,15.39,-0.00
bvp_lane,func,slow,scan_hop,leaf,10880,-5.85,-1.69,-0.65,-0.09,0.01,0.10,0.64,1.62,5.93,0.00
bvp_lane,func,slow,scan_hop,clock_gate,294,-17.07,-11.37,-8.38,-2.21,-0.10,2.28,8.83,13.70,15.39,0.12
bvp_lane,func,slow,scan_hop,branch,182,-14.60,-12.99,-9.78,-1.80,-0.21,1.23,7.87,12.54,14.10,-0.57
bvp_lane,func,slow,macro,all,450,-150.09,-139.45,-138.26,-5.36,4.22,5.66,143.58,144.81,151.43,-2.94
bvp_lane,func,slow,macro,branch,450,-150.09,-139.45,-138.26,-5.36,4.22,5.66,143.58,144.81,151.43,-2.94
bvp_lane,func,typical,all,all,22259,-108.83,-12.62,-7.47,-0.44,0.00,0.30,12.07,20.55,106.34,0.18
bvp_lane,func,typical,all,self,1581,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,11029,-5.66,-1.73,-0.67,-0.10,0.01,0.11,0.68,1.67,5.73,0.01
bvp_lane,func,typical,all,clock_gate,295,-17.55,-9.80,-6.71,-2.06,-0.10,2.08,7.55,11.21,14.91,0.11
bvp_lane,func,typical,all,branch,9354,-108.83,-93.80,-10.29,-3.52,-0.29,4.16,16.97,24.04,106.34,0.41
bvp_lane,func,typical,functional,all,10453,-98.65,-13.68,-9.35,-2.38,0.00,2.12,15.69,21.76,28.25,0.53
bvp_lane,func,typical,functional,self,1581,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,149,-2.56,-1.47,-0.46,-0.10,0.06,0.44,1.13,2.08,2.16,0.17
bvp_lane,func,typical,functional,clock_gate,1,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48
bvp_lane,func,typical,functional,branch,8722,-98.65,-14.72,-9.91,-3.50,-0.31,4.27,16.60,22.07,28.25,0.63
bvp_lane,func,typical,scan_hop,all,11356,-17.55,-3.06,-0.84,-0.10,0.01,0.11,0.82,2.65,14.91,-0.00
bvp_lane,func,typical,scan_hop,leaf,10880,-5.66,-1.72,-0.67,-0.10,0.01,0.10,0.66,1.66,5.73,0.00
bvp_lane,func,typical,scan_hop,clock_gate,294,-17.55,-9.81,-6.71,-2.07,-0.10,2.08,7.56,11.21,14.91,0.11
bvp_lane,func,typical,scan_hop,branch,182,-11.59,-10.51,-7.72,-1.31,-0.13,0.89,6.08,8.30,9.39,-0.54
bvp_lane,func,typical,macro,all,450,-108.83,-97.88,-97.11,-6.56,2.10,4.16,94.26,95.26,106.34,-3.46
bvp_lane,func,typical,macro,branch,450,-108.83,-97.88,-97.11,-6.56,2.10,4.16,94.26,95.26,106.34,-3.46
bvp_lane,shift,fast,all,all,22266,-85.09,-13.03,-7.18,-0.42,0.00,0.31,14.36,22.26,80.96,0.49
bvp_lane,shift,fast,all,self,1609,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,11038,-5.71,-1.74,-0.69,-0.10,0.01,0.11,0.70,1.73,5.78,0.01
bvp_lane,shift,fast,all,clock_gate,294,-16.93,-9.79,-6.29,-1.85,0.06,2.04,6.85,10.87,15.02,0.11
bvp_lane,shift,fast,all,branch,9325,-85.09,-69.08,-10.55,-3.48,-0.22,5.08,19.20,25.64,80.96,1.15
bvp_lane,shift,fast,functional,all,10460,-76.19,-13.76,-9.51,-2.22,0.00,2.51,18.10,23.57,29.04,1.19
bvp_lane,shift,fast,functional,self,1609,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,158,-2.68,-1.37,-0.46,-0.10,0.06,0.52,1.29,2.18,2.30,0.21
bvp_lane,shift,fast,functional,branch,8693,-76.19,-14.30,-10.14,-3.41,-0.26,5.62,18.88,23.92,29.04,1.43
bvp_lane,shift,fast,scan_hop,all,11356,-16.93,-2.93,-0.86,-0.11,0.01,0.12,0.84,2.49,15.02,-0.00
bvp_lane,shift,fast,scan_hop,leaf,10880,-5.71,-1.74,-0.69,-0.10,0.01,0.11,0.68,1.70,5.78,0.00
bvp_lane,shift,fast,scan_hop,clock_gate,294,-16.93,-9.79,-6.29,-1.85,0.06,2.04,6.85,10.87,15.02,0.11
bvp_lane,shift,fast,scan_hop,branch,182,-11.21,-10.08,-6.92,-1.21,-0.09,0.97,4.17,6.22,7.93,-0.53
bvp_lane,shift,fast,macro,all,450,-85.09,-74.66,-73.84,-6.08,0.44,3.50,66.64,69.01,80.96,-3.60
bvp_lane,shift,fast,macro,branch,450,-85.09,-74.66,-73.84,-6.08,0.44,3.50,66.64,69.01,80.96,-3.60
bvp_lane,shift,slow,all,all,22253,-150.09,-15.43,-7.35,-0.33,0.00,0.42,9.38,18.11,151.43,-0.00
bvp_lane,shift,slow,all,self,1491,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,11026,-5.85,-1.70,-0.65,-0.09,0.01,0.10,0.66,1.64,5.93,0.00
bvp_lane,shift,slow,all,clock_gate,294,-17.07,-11.37,-8.38,-2.21,-0.10,2.28,8.83,13.70,15.39,0.12
bvp_lane,shift,slow,all,branch,9442,-150.09,-135.63,-10.56,-2.89,0.17,4.06,14.16,22.82,151.43,-0.02
bvp_lane,shift,slow,functional,all,10447,-147.34,-19.23,-9.81,-1.92,0.00,2.65,13.09,19.39,28.49,0.12
bvp_lane,shift,slow,functional,self,1491,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,146,-2.47,-1.46,-0.49,-0.09,0.06,0.40,1.03,1.84,2.06,0.15
bvp_lane,shift,slow,functional,branch,8810,-147.34,-23.33,-10.24,-2.74,0.15,3.76,13.80,19.93,28.49,0.14
bvp_lane,shift,slow,scan_hop,all,11356,-17.07,-3.39,-0.84,-0.10,0.01,0.11,0.80,2.88,15.39,-0.00
bvp_lane,shift,slow,scan_hop,leaf,10880,-5.85,-1.69,-0.65,-0.09,0.01,0.10,0.64,1.62,5.93,0.00
bvp_lane,shift,slow,scan_hop,clock_gate,294,-17.07,-11.37,-8.38,-2.21,-0.10,2.28,8.83,13.70,15.39,0.12
bvp_lane,shift,slow,scan_hop,branch,182,-14.60,-12.99,-9.78,-1.80,-0.21,1.23,7.87,12.54,14.10,-0.57
bvp_lane,shift,slow,macro,all,450,-150.09,-139.45,-138.26,-5.36,4.22,5.66,143.58,144.81,151.43,-2.94
bvp_lane,shift,slow,macro,branch,450,-150.09,-139.45,-138.26,-5.36,4.22,5.66,143.58,144.81,151.43,-2.94
bvp_lane,shift,typical,all,all,22259,-108.83,-12.62,-7.47,-0.44,0.00,0.30,12.07,20.55,106.34,0.18
bvp_lane,shift,typical,all,self,1581,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,11029,-5.66,-1.73,-0.67,-0.10,0.01,0.11,0.68,1.67,5.73,0.01
bvp_lane,shift,typical,all,clock_gate,295,-17.55,-9.80,-6.71,-2.06,-0.10,2.08,7.55,11.21,14.91,0.11
bvp_lane,shift,typical,all,branch,9354,-108.83,-93.80,-10.29,-3.52,-0.29,4.16,16.97,24.04,106.34,0.41
bvp_lane,shift,typical,functional,all,10453,-98.65,-13.68,-9.35,-2.38,0.00,2.12,15.69,21.76,28.25,0.53
bvp_lane,shift,typical,functional,self,1581,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,149,-2.56,-1.47,-0.46,-0.10,0.06,0.44,1.13,2.08,2.16,0.17
bvp_lane,shift,typical,functional,clock_gate,1,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48,0.48
bvp_lane,shift,typical,functional,branch,8722,-98.65,-14.72,-9.91,-3.50,-0.31,4.27,16.60,22.07,28.25,0.63
bvp_lane,shift,typical,scan_hop,all,11356,-17.55,-3.06,-0.84,-0.10,0.01,0.11,0.82,2.65,14.91,-0.00
bvp_lane,shift,typical,scan_hop,leaf,10880,-5.66,-1.72,-0.67,-0.10,0.01,0.10,0.66,1.66,5.73,0.00
bvp_lane,shift,typical,scan_hop,clock_gate,294,-17.55,-9.81,-6.71,-2.07,-0.10,2.08,7.56,11.21,14.91,0.11
bvp_lane,shift,typical,scan_hop,branch,182,-11.59,-10.51,-7.72,-1.31,-0.13,0.89,6.08,8.30,9.39,-0.54
bvp_lane,shift,typical,macro,all,450,-108.83,-97.88,-97.11,-6.56,2.10,4.16,94.26,95.26,106.34,-3.46
bvp_lane,shift,typical,macro,branch,450,-108.83,-97.88,-97.11,-6.56,2.10,4.16,94.26,95.26,106.34,-3.46
