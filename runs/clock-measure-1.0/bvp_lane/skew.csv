level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,18107,-95.13,-25.64,-10.80,-1.70,0.00,1.22,16.15,24.24,95.28,-0.14
bvp_lane,func,fast,all,self,1499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,3085,-2.57,-1.30,-0.70,-0.15,0.00,0.14,0.72,1.38,2.64,-0.00
bvp_lane,func,fast,all,clock_gate,160,-11.00,-5.50,-2.83,-0.87,-0.04,0.72,1.78,2.45,5.22,-0.22
bvp_lane,func,fast,all,branch,13363,-95.13,-28.67,-12.63,-3.29,-0.13,2.21,18.43,25.65,95.28,-0.19
bvp_lane,func,fast,functional,all,8366,-95.13,-20.88,-11.58,-2.86,0.00,1.35,19.96,24.53,32.36,-0.04
bvp_lane,func,fast,functional,self,1499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,162,-1.78,-1.73,-1.17,-0.42,-0.05,0.18,0.88,1.42,2.07,-0.09
bvp_lane,func,fast,functional,branch,6705,-95.13,-23.65,-12.54,-4.84,-0.27,2.11,20.81,25.17,32.36,-0.05
bvp_lane,func,fast,scan_hop,all,9291,-34.73,-19.34,-7.38,-0.99,0.00,1.00,7.42,19.23,34.81,-0.00
bvp_lane,func,fast,scan_hop,leaf,2923,-2.57,-1.20,-0.67,-0.14,0.00,0.14,0.71,1.38,2.64,0.01
bvp_lane,func,fast,scan_hop,clock_gate,160,-11.00,-5.50,-2.83,-0.87,-0.04,0.72,1.78,2.45,5.22,-0.22
bvp_lane,func,fast,scan_hop,branch,6208,-34.73,-20.89,-9.84,-2.21,-0.03,2.21,9.69,20.86,34.81,-0.00
bvp_lane,func,fast,macro,all,450,-86.11,-81.48,-77.16,-10.50,-0.21,5.26,80.74,84.36,95.28,-4.82
bvp_lane,func,fast,macro,branch,450,-86.11,-81.48,-77.16,-10.50,-0.21,5.26,80.74,84.36,95.28,-4.82
bvp_lane,func,slow,all,all,18107,-156.06,-22.07,-9.12,-1.27,0.00,2.37,14.03,25.22,155.28,0.38
bvp_lane,func,slow,all,self,1476,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,3078,-2.36,-1.16,-0.63,-0.14,0.00,0.13,0.64,1.26,2.41,0.00
bvp_lane,func,slow,all,clock_gate,160,-11.32,-6.29,-3.30,-1.02,-0.05,0.64,2.21,3.51,4.74,-0.23
bvp_lane,func,slow,all,branch,13393,-156.06,-27.24,-11.01,-2.59,0.44,3.60,16.66,26.73,155.28,0.52
bvp_lane,func,slow,functional,all,8366,-156.06,-19.54,-8.29,-1.16,0.00,3.12,16.83,25.58,35.10,1.17
bvp_lane,func,slow,functional,self,1476,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,155,-1.62,-1.57,-1.06,-0.36,-0.03,0.19,0.76,1.33,1.88,-0.08
bvp_lane,func,slow,functional,branch,6735,-156.06,-21.02,-9.30,-1.94,1.07,4.25,18.54,26.32,35.10,1.46
bvp_lane,func,slow,scan_hop,all,9291,-32.62,-20.07,-8.87,-1.19,0.00,1.28,8.85,19.86,32.23,-0.00
bvp_lane,func,slow,scan_hop,leaf,2923,-2.36,-1.09,-0.60,-0.13,0.00,0.12,0.64,1.26,2.41,0.00
bvp_lane,func,slow,scan_hop,clock_gate,160,-11.32,-6.29,-3.30,-1.02,-0.05,0.64,2.21,3.51,4.74,-0.23
bvp_lane,func,slow,scan_hop,branch,6208,-32.62,-21.42,-11.10,-3.03,0.02,3.00,11.29,21.41,32.23,-0.00
bvp_lane,func,slow,macro,all,450,-151.97,-142.26,-140.34,-6.74,-1.12,3.18,141.50,148.69,155.28,-6.42
bvp_lane,func,slow,macro,branch,450,-151.97,-142.26,-140.34,-6.74,-1.12,3.18,141.50,148.69,155.28,-6.42
bvp_lane,func,typical,all,all,18107,-117.44,-24.01,-10.05,-1.73,0.00,1.45,15.16,24.35,117.13,-0.08
bvp_lane,func,typical,all,self,1513,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,3078,-2.44,-1.21,-0.66,-0.14,0.00,0.13,0.67,1.32,2.51,0.00
bvp_lane,func,typical,all,clock_gate,160,-11.00,-5.52,-2.93,-0.99,-0.01,0.65,1.89,2.83,4.97,-0.22
bvp_lane,func,typical,all,branch,13356,-117.44,-27.44,-11.92,-3.09,-0.03,2.46,18.48,25.74,117.13,-0.10
bvp_lane,func,typical,functional,all,8366,-117.44,-20.08,-10.44,-2.34,0.00,1.66,19.01,24.74,30.61,0.14
bvp_lane,func,typical,functional,self,1513,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,155,-1.68,-1.64,-1.11,-0.39,-0.04,0.18,0.82,1.38,1.96,-0.09
bvp_lane,func,typical,functional,branch,6698,-117.44,-22.18,-11.52,-3.77,-0.09,2.36,19.65,25.46,30.61,0.17
bvp_lane,func,typical,scan_hop,all,9291,-31.80,-19.30,-7.89,-1.09,0.00,1.11,7.81,19.36,31.87,-0.00
bvp_lane,func,typical,scan_hop,leaf,2923,-2.44,-1.13,-0.63,-0.13,0.00,0.13,0.66,1.32,2.51,0.00
bvp_lane,func,typical,scan_hop,clock_gate,160,-11.00,-5.52,-2.93,-0.99,-0.01,0.65,1.89,2.83,4.97,-0.22
bvp_lane,func,typical,scan_hop,branch,6208,-31.80,-20.57,-10.25,-2.46,0.01,2.47,10.02,20.25,31.87,-0.00
bvp_lane,func,typical,macro,all,450,-109.94,-103.60,-99.89,-8.68,-0.30,4.38,102.82,107.57,117.13,-5.48
bvp_lane,func,typical,macro,branch,450,-109.94,-103.60,-99.89,-8.68,-0.30,4.38,102.82,107.57,117.13,-5.48
bvp_lane,shift,fast,all,all,18107,-95.13,-25.64,-10.80,-1.70,0.00,1.22,16.15,24.24,95.28,-0.14
bvp_lane,shift,fast,all,self,1499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,3085,-2.57,-1.30,-0.70,-0.15,0.00,0.14,0.72,1.38,2.64,-0.00
bvp_lane,shift,fast,all,clock_gate,160,-11.00,-5.50,-2.83,-0.87,-0.04,0.72,1.78,2.45,5.22,-0.22
bvp_lane,shift,fast,all,branch,13363,-95.13,-28.67,-12.63,-3.29,-0.13,2.21,18.43,25.65,95.28,-0.19
bvp_lane,shift,fast,functional,all,8366,-95.13,-20.88,-11.58,-2.87,0.00,1.35,19.96,24.53,32.36,-0.05
bvp_lane,shift,fast,functional,self,1499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,162,-1.78,-1.73,-1.17,-0.42,-0.05,0.18,0.88,1.42,2.07,-0.09
bvp_lane,shift,fast,functional,branch,6705,-95.13,-23.65,-12.54,-4.87,-0.27,2.11,20.81,25.17,32.36,-0.05
bvp_lane,shift,fast,scan_hop,all,9291,-34.73,-19.34,-7.38,-0.99,0.00,1.00,7.42,19.23,34.81,-0.00
bvp_lane,shift,fast,scan_hop,leaf,2923,-2.57,-1.20,-0.67,-0.14,0.00,0.14,0.71,1.38,2.64,0.01
bvp_lane,shift,fast,scan_hop,clock_gate,160,-11.00,-5.50,-2.83,-0.87,-0.04,0.72,1.78,2.45,5.22,-0.22
bvp_lane,shift,fast,scan_hop,branch,6208,-34.73,-20.89,-9.84,-2.21,-0.03,2.21,9.69,20.86,34.81,-0.00
bvp_lane,shift,fast,macro,all,450,-86.11,-81.48,-77.16,-10.50,-0.21,5.26,80.74,84.36,95.28,-4.82
bvp_lane,shift,fast,macro,branch,450,-86.11,-81.48,-77.16,-10.50,-0.21,5.26,80.74,84.36,95.28,-4.82
bvp_lane,shift,slow,all,all,18107,-156.06,-22.07,-9.12,-1.27,0.00,2.37,14.03,25.22,155.28,0.38
bvp_lane,shift,slow,all,self,1476,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,3078,-2.36,-1.16,-0.63,-0.14,0.00,0.13,0.64,1.26,2.41,0.00
bvp_lane,shift,slow,all,clock_gate,160,-11.32,-6.29,-3.30,-1.02,-0.05,0.64,2.21,3.51,4.74,-0.23
bvp_lane,shift,slow,all,branch,13393,-156.06,-27.24,-11.01,-2.59,0.44,3.60,16.66,26.73,155.28,0.52
bvp_lane,shift,slow,functional,all,8366,-156.06,-19.54,-8.29,-1.16,0.00,3.12,16.83,25.58,35.10,1.17
bvp_lane,shift,slow,functional,self,1476,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,155,-1.62,-1.57,-1.06,-0.36,-0.03,0.19,0.76,1.33,1.88,-0.08
bvp_lane,shift,slow,functional,branch,6735,-156.06,-21.02,-9.30,-1.94,1.07,4.25,18.54,26.32,35.10,1.46
bvp_lane,shift,slow,scan_hop,all,9291,-32.62,-20.07,-8.87,-1.19,0.00,1.28,8.85,19.86,32.23,-0.00
bvp_lane,shift,slow,scan_hop,leaf,2923,-2.36,-1.09,-0.60,-0.13,0.00,0.12,0.64,1.26,2.41,0.00
bvp_lane,shift,slow,scan_hop,clock_gate,160,-11.32,-6.29,-3.30,-1.02,-0.05,0.64,2.21,3.51,4.74,-0.23
bvp_lane,shift,slow,scan_hop,branch,6208,-32.62,-21.42,-11.10,-3.03,0.02,3.00,11.29,21.41,32.23,-0.00
bvp_lane,shift,slow,macro,all,450,-151.97,-142.26,-140.34,-6.74,-1.12,3.18,141.50,148.69,155.28,-6.42
bvp_lane,shift,slow,macro,branch,450,-151.97,-142.26,-140.34,-6.74,-1.12,3.18,141.50,148.69,155.28,-6.42
bvp_lane,shift,typical,all,all,18107,-117.44,-24.01,-10.05,-1.73,0.00,1.45,15.16,24.35,117.13,-0.08
bvp_lane,shift,typical,all,self,1513,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,3078,-2.44,-1.21,-0.66,-0.14,0.00,0.13,0.67,1.32,2.51,0.00
bvp_lane,shift,typical,all,clock_gate,160,-11.00,-5.52,-2.93,-0.99,-0.01,0.65,1.89,2.83,4.97,-0.22
bvp_lane,shift,typical,all,branch,13356,-117.44,-27.44,-11.92,-3.09,-0.03,2.46,18.48,25.74,117.13,-0.10
bvp_lane,shift,typical,functional,all,8366,-117.44,-20.08,-10.44,-2.35,0.00,1.66,19.01,24.74,30.61,0.13
bvp_lane,shift,typical,functional,self,1513,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,155,-1.68,-1.64,-1.11,-0.39,-0.04,0.18,0.82,1.38,1.96,-0.09
bvp_lane,shift,typical,functional,branch,6698,-117.44,-22.18,-11.52,-3.77,-0.09,2.36,19.65,25.46,30.61,0.17
bvp_lane,shift,typical,scan_hop,all,9291,-31.80,-19.30,-7.89,-1.09,0.00,1.11,7.81,19.36,31.87,-0.00
bvp_lane,shift,typical,scan_hop,leaf,2923,-2.44,-1.13,-0.63,-0.13,0.00,0.13,0.66,1.32,2.51,0.00
bvp_lane,shift,typical,scan_hop,clock_gate,160,-11.00,-5.52,-2.93,-0.99,-0.01,0.65,1.89,2.83,4.97,-0.22
bvp_lane,shift,typical,scan_hop,branch,6208,-31.80,-20.57,-10.25,-2.46,0.01,2.47,10.02,20.25,31.87,-0.00
bvp_lane,shift,typical,macro,all,450,-109.94,-103.60,-99.89,-8.68,-0.30,4.38,102.82,107.57,117.13,-5.48
bvp_lane,shift,typical,macro,branch,450,-109.94,-103.60,-99.89,-8.68,-0.30,4.38,102.82,107.57,117.13,-5.48
