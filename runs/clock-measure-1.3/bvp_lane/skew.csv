level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,18123,-81.88,-9.80,-4.88,-0.24,0.00,0.35,4.84,9.49,17.09,-0.05
bvp_lane,func,fast,all,self,1516,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,9155,-3.69,-1.43,-0.62,-0.09,0.01,0.10,0.59,1.39,4.46,0.00
bvp_lane,func,fast,all,clock_gate,170,-10.00,-8.18,-6.24,-2.68,0.08,2.25,6.59,9.29,11.45,0.00
bvp_lane,func,fast,all,branch,7282,-81.88,-11.02,-7.98,-2.60,0.25,2.89,7.26,12.21,17.09,-0.13
bvp_lane,func,fast,functional,all,8382,-81.88,-10.84,-7.42,-1.57,0.00,2.21,6.81,11.84,17.09,-0.11
bvp_lane,func,fast,functional,self,1516,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,173,-1.50,-1.43,-1.12,-0.52,-0.04,0.24,0.79,1.32,1.97,-0.11
bvp_lane,func,fast,functional,branch,6693,-81.88,-11.13,-8.16,-2.66,0.35,2.89,7.55,12.35,17.09,-0.14
bvp_lane,func,fast,scan_hop,all,9291,-10.00,-2.10,-0.72,-0.09,0.01,0.11,0.68,1.98,11.45,-0.00
bvp_lane,func,fast,scan_hop,leaf,8982,-3.69,-1.43,-0.60,-0.09,0.01,0.10,0.58,1.39,4.46,0.00
bvp_lane,func,fast,scan_hop,clock_gate,170,-10.00,-8.18,-6.24,-2.68,0.08,2.25,6.59,9.29,11.45,0.00
bvp_lane,func,fast,scan_hop,branch,139,-8.15,-7.33,-3.58,-1.14,-0.32,0.73,3.74,4.39,4.98,-0.25
bvp_lane,func,fast,macro,all,450,-8.82,-7.89,-5.65,-2.40,-0.82,3.48,5.53,6.12,6.38,-0.07
bvp_lane,func,fast,macro,branch,450,-8.82,-7.89,-5.65,-2.40,-0.82,3.48,5.53,6.12,6.38,-0.07
bvp_lane,func,slow,all,all,18115,-144.23,-8.89,-4.55,-0.13,0.01,0.86,15.32,21.40,29.91,1.58
bvp_lane,func,slow,all,self,1459,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,9154,-3.60,-1.39,-0.58,-0.08,0.01,0.10,0.56,1.32,4.45,0.00
bvp_lane,func,slow,all,clock_gate,170,-11.33,-10.40,-7.79,-3.24,0.01,2.95,8.45,12.58,14.08,0.10
bvp_lane,func,slow,all,branch,7332,-144.23,-14.64,-6.53,-1.68,2.48,11.15,19.02,24.55,29.91,3.89
bvp_lane,func,slow,functional,all,8374,-144.23,-14.18,-6.12,-0.67,0.50,9.53,18.46,24.12,29.91,3.37
bvp_lane,func,slow,functional,self,1459,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,172,-1.37,-1.29,-1.02,-0.41,-0.04,0.21,0.71,1.22,1.80,-0.09
bvp_lane,func,slow,functional,branch,6743,-144.23,-15.15,-6.56,-1.51,2.92,11.60,19.36,24.74,29.91,4.19
bvp_lane,func,slow,scan_hop,all,9291,-14.11,-2.42,-0.70,-0.09,0.01,0.10,0.65,2.22,14.08,0.00
bvp_lane,func,slow,scan_hop,leaf,8982,-3.60,-1.41,-0.56,-0.08,0.01,0.10,0.56,1.32,4.45,0.00
bvp_lane,func,slow,scan_hop,clock_gate,170,-11.33,-10.40,-7.79,-3.24,0.01,2.95,8.45,12.58,14.08,0.10
bvp_lane,func,slow,scan_hop,branch,139,-14.11,-10.34,-5.82,-1.44,-0.26,0.76,5.67,10.78,12.31,-0.35
bvp_lane,func,slow,macro,all,450,-13.79,-12.98,-5.97,-3.90,-0.75,5.35,12.15,13.28,14.10,0.83
bvp_lane,func,slow,macro,branch,450,-13.79,-12.98,-5.97,-3.90,-0.75,5.35,12.15,13.28,14.10,0.83
bvp_lane,func,typical,all,all,18123,-103.56,-9.33,-4.63,-0.17,0.01,0.58,7.93,12.81,20.30,0.44
bvp_lane,func,typical,all,self,1492,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,9157,-3.63,-1.41,-0.60,-0.09,0.01,0.10,0.57,1.35,4.43,0.00
bvp_lane,func,typical,all,clock_gate,170,-10.37,-8.66,-6.57,-2.95,0.05,2.43,7.14,9.92,12.30,0.04
bvp_lane,func,typical,all,branch,7304,-103.56,-11.66,-7.37,-2.03,1.12,4.67,10.72,16.12,20.30,1.08
bvp_lane,func,typical,functional,all,8382,-103.56,-11.24,-6.59,-0.95,0.00,3.90,10.32,15.51,20.30,0.93
bvp_lane,func,typical,functional,self,1492,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,175,-1.42,-1.34,-1.05,-0.48,-0.04,0.22,0.74,1.23,1.87,-0.10
bvp_lane,func,typical,functional,branch,6715,-103.56,-11.74,-7.53,-1.81,1.27,4.78,10.96,16.29,20.30,1.16
bvp_lane,func,typical,scan_hop,all,9291,-10.37,-2.17,-0.70,-0.09,0.01,0.10,0.66,2.03,12.30,0.00
bvp_lane,func,typical,scan_hop,leaf,8982,-3.63,-1.41,-0.57,-0.08,0.01,0.10,0.56,1.35,4.43,0.00
bvp_lane,func,typical,scan_hop,clock_gate,170,-10.37,-8.66,-6.57,-2.95,0.05,2.43,7.14,9.92,12.30,0.04
bvp_lane,func,typical,scan_hop,branch,139,-9.26,-6.57,-5.08,-1.18,-0.32,0.78,4.40,5.95,6.85,-0.28
bvp_lane,func,typical,macro,all,450,-10.48,-9.62,-5.65,-2.85,-0.77,4.38,8.09,8.41,8.81,0.28
bvp_lane,func,typical,macro,branch,450,-10.48,-9.62,-5.65,-2.85,-0.77,4.38,8.09,8.41,8.81,0.28
bvp_lane,shift,fast,all,all,18123,-81.88,-9.80,-4.88,-0.24,0.00,0.35,4.84,9.49,17.09,-0.05
bvp_lane,shift,fast,all,self,1516,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,9155,-3.69,-1.43,-0.62,-0.09,0.01,0.10,0.59,1.39,4.46,0.00
bvp_lane,shift,fast,all,clock_gate,170,-10.00,-8.18,-6.24,-2.68,0.08,2.25,6.59,9.29,11.45,0.00
bvp_lane,shift,fast,all,branch,7282,-81.88,-11.02,-7.98,-2.60,0.25,2.89,7.26,12.21,17.09,-0.13
bvp_lane,shift,fast,functional,all,8382,-81.88,-10.84,-7.42,-1.57,0.00,2.21,6.81,11.84,17.09,-0.11
bvp_lane,shift,fast,functional,self,1516,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,173,-1.50,-1.43,-1.12,-0.52,-0.04,0.24,0.79,1.32,1.97,-0.11
bvp_lane,shift,fast,functional,branch,6693,-81.88,-11.13,-8.16,-2.66,0.35,2.89,7.55,12.35,17.09,-0.14
bvp_lane,shift,fast,scan_hop,all,9291,-10.00,-2.10,-0.72,-0.09,0.01,0.11,0.68,1.98,11.45,-0.00
bvp_lane,shift,fast,scan_hop,leaf,8982,-3.69,-1.43,-0.60,-0.09,0.01,0.10,0.58,1.39,4.46,0.00
bvp_lane,shift,fast,scan_hop,clock_gate,170,-10.00,-8.18,-6.24,-2.68,0.08,2.25,6.59,9.29,11.45,0.00
bvp_lane,shift,fast,scan_hop,branch,139,-8.15,-7.33,-3.58,-1.14,-0.32,0.73,3.74,4.39,4.98,-0.25
bvp_lane,shift,fast,macro,all,450,-8.82,-7.89,-5.65,-2.40,-0.82,3.48,5.53,6.12,6.38,-0.07
bvp_lane,shift,fast,macro,branch,450,-8.82,-7.89,-5.65,-2.40,-0.82,3.48,5.53,6.12,6.38,-0.07
bvp_lane,shift,slow,all,all,18115,-144.23,-8.89,-4.55,-0.13,0.01,0.86,15.32,21.40,29.91,1.58
bvp_lane,shift,slow,all,self,1459,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,9154,-3.60,-1.39,-0.58,-0.08,0.01,0.10,0.56,1.32,4.45,0.00
bvp_lane,shift,slow,all,clock_gate,170,-11.33,-10.40,-7.79,-3.24,0.01,2.95,8.45,12.58,14.08,0.10
bvp_lane,shift,slow,all,branch,7332,-144.23,-14.64,-6.53,-1.68,2.48,11.15,19.02,24.55,29.91,3.89
bvp_lane,shift,slow,functional,all,8374,-144.23,-14.18,-6.12,-0.67,0.50,9.53,18.46,24.12,29.91,3.37
bvp_lane,shift,slow,functional,self,1459,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,172,-1.37,-1.29,-1.02,-0.41,-0.04,0.21,0.71,1.22,1.80,-0.09
bvp_lane,shift,slow,functional,branch,6743,-144.23,-15.15,-6.56,-1.51,2.92,11.60,19.36,24.74,29.91,4.19
bvp_lane,shift,slow,scan_hop,all,9291,-14.11,-2.42,-0.70,-0.09,0.01,0.10,0.65,2.22,14.08,0.00
bvp_lane,shift,slow,scan_hop,leaf,8982,-3.60,-1.41,-0.56,-0.08,0.01,0.10,0.56,1.32,4.45,0.00
bvp_lane,shift,slow,scan_hop,clock_gate,170,-11.33,-10.40,-7.79,-3.24,0.01,2.95,8.45,12.58,14.08,0.10
bvp_lane,shift,slow,scan_hop,branch,139,-14.11,-10.34,-5.82,-1.44,-0.26,0.76,5.67,10.78,12.31,-0.35
bvp_lane,shift,slow,macro,all,450,-13.79,-12.98,-5.97,-3.90,-0.75,5.35,12.15,13.28,14.10,0.83
bvp_lane,shift,slow,macro,branch,450,-13.79,-12.98,-5.97,-3.90,-0.75,5.35,12.15,13.28,14.10,0.83
bvp_lane,shift,typical,all,all,18123,-103.56,-9.33,-4.63,-0.17,0.01,0.58,7.93,12.81,20.30,0.44
bvp_lane,shift,typical,all,self,1492,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,9157,-3.63,-1.41,-0.60,-0.09,0.01,0.10,0.57,1.35,4.43,0.00
bvp_lane,shift,typical,all,clock_gate,170,-10.37,-8.66,-6.57,-2.95,0.05,2.43,7.14,9.92,12.30,0.04
bvp_lane,shift,typical,all,branch,7304,-103.56,-11.66,-7.37,-2.03,1.12,4.67,10.72,16.12,20.30,1.08
bvp_lane,shift,typical,functional,all,8382,-103.56,-11.24,-6.59,-0.95,0.00,3.90,10.32,15.51,20.30,0.93
bvp_lane,shift,typical,functional,self,1492,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,175,-1.42,-1.34,-1.05,-0.48,-0.04,0.22,0.74,1.23,1.87,-0.10
bvp_lane,shift,typical,functional,branch,6715,-103.56,-11.74,-7.53,-1.81,1.27,4.78,10.96,16.29,20.30,1.16
bvp_lane,shift,typical,scan_hop,all,9291,-10.37,-2.17,-0.70,-0.09,0.01,0.10,0.66,2.03,12.30,0.00
bvp_lane,shift,typical,scan_hop,leaf,8982,-3.63,-1.41,-0.57,-0.08,0.01,0.10,0.56,1.35,4.43,0.00
bvp_lane,shift,typical,scan_hop,clock_gate,170,-10.37,-8.66,-6.57,-2.95,0.05,2.43,7.14,9.92,12.30,0.04
bvp_lane,shift,typical,scan_hop,branch,139,-9.26,-6.57,-5.08,-1.18,-0.32,0.78,4.40,5.95,6.85,-0.28
bvp_lane,shift,typical,macro,all,450,-10.48,-9.62,-5.65,-2.85,-0.77,4.38,8.09,8.41,8.81,0.28
bvp_lane,shift,typical,macro,branch,450,-10.48,-9.62,-5.65,-2.85,-0.77,4.38,8.09,8.41,8.81,0.28
