level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,23858,-68.36,-11.14,-2.29,-0.12,0.07,1.74,11.42,16.67,25.32,1.37
bvp_lane,func,fast,all,self,445,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,11771,-5.09,-1.73,-0.65,-0.11,0.01,0.13,0.59,1.43,7.71,-0.00
bvp_lane,func,fast,all,clock_gate,327,-17.96,-7.39,-4.75,-1.58,0.12,2.15,5.74,9.36,13.67,0.26
bvp_lane,func,fast,all,branch,11315,-68.36,-14.39,-4.15,-0.31,1.93,6.23,14.16,18.72,25.32,2.89
bvp_lane,func,fast,functional,all,11270,-68.36,-11.99,-3.37,-0.17,1.61,6.19,14.10,18.73,25.32,2.93
bvp_lane,func,fast,functional,self,445,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,141,-1.15,-1.04,-0.83,-0.31,-0.02,0.24,1.07,1.45,1.74,-0.00
bvp_lane,func,fast,functional,branch,10684,-68.36,-12.20,-3.52,-0.24,1.99,6.63,14.25,18.83,25.32,3.09
bvp_lane,func,fast,scan_hop,all,12138,-22.04,-2.36,-0.83,-0.11,0.01,0.14,0.73,2.44,13.67,0.00
bvp_lane,func,fast,scan_hop,leaf,11630,-5.09,-1.75,-0.64,-0.10,0.01,0.13,0.59,1.43,7.71,-0.00
bvp_lane,func,fast,scan_hop,clock_gate,327,-17.96,-7.39,-4.75,-1.58,0.12,2.15,5.74,9.36,13.67,0.26
bvp_lane,func,fast,scan_hop,branch,181,-22.04,-10.80,-5.63,-1.27,-0.07,0.88,3.80,8.64,10.88,-0.32
bvp_lane,func,fast,macro,all,450,-17.15,-16.88,-15.32,-4.91,2.48,4.67,6.02,17.37,17.51,-0.60
bvp_lane,func,fast,macro,branch,450,-17.15,-16.88,-15.32,-4.91,2.48,4.67,6.02,17.37,17.51,-0.60
bvp_lane,func,slow,all,all,23851,-136.41,-11.91,-3.30,-0.12,0.08,3.74,18.04,24.65,37.57,2.61
bvp_lane,func,slow,all,self,499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,11765,-5.27,-1.74,-0.63,-0.10,0.01,0.12,0.57,1.42,8.25,-0.00
bvp_lane,func,slow,all,clock_gate,327,-16.88,-10.07,-5.74,-1.94,0.11,2.08,6.92,12.22,18.21,0.22
bvp_lane,func,slow,all,branch,11260,-136.41,-14.32,-6.23,-0.37,4.72,12.87,21.28,26.83,37.57,5.52
bvp_lane,func,slow,functional,all,11263,-136.41,-12.28,-5.29,-0.18,3.79,12.76,21.27,26.83,37.57,5.43
bvp_lane,func,slow,functional,self,499,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,135,-1.02,-0.96,-0.76,-0.29,-0.02,0.17,0.98,1.31,1.56,-0.02
bvp_lane,func,slow,functional,branch,10629,-136.41,-12.80,-5.45,-0.29,4.96,13.15,21.51,26.94,37.57,5.76
bvp_lane,func,slow,scan_hop,all,12138,-23.31,-2.68,-0.80,-0.11,0.01,0.13,0.71,2.59,21.34,0.00
bvp_lane,func,slow,scan_hop,leaf,11630,-5.27,-1.74,-0.62,-0.10,0.01,0.12,0.57,1.42,8.25,-0.00
bvp_lane,func,slow,scan_hop,clock_gate,327,-16.88,-10.07,-5.74,-1.94,0.11,2.08,6.92,12.22,18.21,0.22
bvp_lane,func,slow,scan_hop,branch,181,-23.31,-13.55,-8.20,-1.47,-0.10,1.21,7.10,12.27,21.34,-0.16
bvp_lane,func,slow,macro,all,450,-15.85,-14.81,-14.04,-12.24,5.53,12.31,13.80,18.33,18.44,2.23
bvp_lane,func,slow,macro,branch,450,-15.85,-14.81,-14.04,-12.24,5.53,12.31,13.80,18.33,18.44,2.23
bvp_lane,func,typical,all,all,23857,-92.63,-10.35,-2.43,-0.12,0.07,2.33,13.24,18.62,29.49,1.72
bvp_lane,func,typical,all,self,478,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,11769,-5.14,-1.73,-0.63,-0.10,0.01,0.12,0.58,1.41,7.81,-0.00
bvp_lane,func,typical,all,clock_gate,327,-18.25,-7.45,-5.10,-1.75,0.05,2.20,5.97,9.76,15.21,0.25
bvp_lane,func,typical,all,branch,11283,-92.63,-14.45,-5.01,-0.31,2.73,8.37,15.98,20.42,29.49,3.64
bvp_lane,func,typical,functional,all,11269,-92.63,-11.17,-4.00,-0.18,2.29,8.30,15.91,20.42,29.49,3.63
bvp_lane,func,typical,functional,self,478,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,139,-1.08,-1.01,-0.79,-0.31,-0.02,0.23,1.02,1.36,1.63,-0.01
bvp_lane,func,typical,functional,branch,10652,-92.63,-11.33,-4.18,-0.25,2.86,8.71,16.10,20.56,29.49,3.84
bvp_lane,func,typical,scan_hop,all,12138,-22.82,-2.49,-0.81,-0.11,0.01,0.13,0.71,2.43,15.21,0.00
bvp_lane,func,typical,scan_hop,leaf,11630,-5.14,-1.73,-0.63,-0.10,0.01,0.12,0.57,1.41,7.81,-0.00
bvp_lane,func,typical,scan_hop,clock_gate,327,-18.25,-7.45,-5.10,-1.75,0.05,2.20,5.97,9.76,15.21,0.25
bvp_lane,func,typical,scan_hop,branch,181,-22.82,-11.28,-6.70,-1.20,0.05,0.97,4.82,9.94,14.51,-0.27
bvp_lane,func,typical,macro,all,450,-16.97,-16.12,-14.63,-7.56,4.55,7.47,8.44,18.01,18.14,0.39
bvp_lane,func,typical,macro,branch,450,-16.97,-16.12,-14.63,-7.56,4.55,7.47,8.44,18.01,18.14,0.39
bvp_lane,shift,fast,all,all,23858,-68.36,-11.14,-2.29,-0.12,0.07,1.74,11.42,16.67,25.32,1.37
bvp_lane,shift,fast,all,self,448,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,11772,-5.09,-1.73,-0.65,-0.11,0.01,0.13,0.59,1.43,7.71,-0.00
bvp_lane,shift,fast,all,clock_gate,327,-17.96,-7.39,-4.75,-1.58,0.12,2.15,5.74,9.36,13.67,0.26
bvp_lane,shift,fast,all,branch,11311,-68.36,-14.39,-4.15,-0.31,1.94,6.23,14.16,18.72,25.32,2.89
bvp_lane,shift,fast,functional,all,11270,-68.36,-11.99,-3.37,-0.17,1.61,6.19,14.10,18.73,25.32,2.93
bvp_lane,shift,fast,functional,self,448,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,142,-1.15,-1.04,-0.83,-0.32,-0.02,0.23,1.07,1.45,1.74,-0.01
bvp_lane,shift,fast,functional,branch,10680,-68.36,-12.20,-3.51,-0.23,1.99,6.64,14.25,18.83,25.32,3.09
bvp_lane,shift,fast,scan_hop,all,12138,-22.04,-2.36,-0.83,-0.11,0.01,0.14,0.73,2.44,13.67,0.00
bvp_lane,shift,fast,scan_hop,leaf,11630,-5.09,-1.75,-0.64,-0.10,0.01,0.13,0.59,1.43,7.71,-0.00
bvp_lane,shift,fast,scan_hop,clock_gate,327,-17.96,-7.39,-4.75,-1.58,0.12,2.15,5.74,9.36,13.67,0.26
bvp_lane,shift,fast,scan_hop,branch,181,-22.04,-10.80,-5.63,-1.27,-0.07,0.88,3.80,8.64,10.88,-0.32
bvp_lane,shift,fast,macro,all,450,-17.15,-16.88,-15.32,-4.91,2.48,4.67,6.02,17.37,17.51,-0.60
bvp_lane,shift,fast,macro,branch,450,-17.15,-16.88,-15.32,-4.91,2.48,4.67,6.02,17.37,17.51,-0.60
bvp_lane,shift,slow,all,all,23851,-136.41,-11.83,-3.30,-0.12,0.08,3.74,18.04,24.65,37.57,2.61
bvp_lane,shift,slow,all,self,501,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,11765,-5.27,-1.74,-0.63,-0.10,0.01,0.12,0.57,1.42,8.25,-0.00
bvp_lane,shift,slow,all,clock_gate,327,-16.88,-10.07,-5.74,-1.94,0.11,2.08,6.92,12.22,18.21,0.22
bvp_lane,shift,slow,all,branch,11258,-136.41,-14.31,-6.23,-0.37,4.73,12.87,21.28,26.83,37.57,5.52
bvp_lane,shift,slow,functional,all,11263,-136.41,-12.25,-5.27,-0.17,3.79,12.76,21.27,26.83,37.57,5.44
bvp_lane,shift,slow,functional,self,501,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,135,-1.02,-0.96,-0.76,-0.29,-0.02,0.17,0.98,1.31,1.56,-0.02
bvp_lane,shift,slow,functional,branch,10627,-136.41,-12.76,-5.44,-0.29,4.96,13.15,21.51,26.94,37.57,5.76
bvp_lane,shift,slow,scan_hop,all,12138,-23.31,-2.68,-0.80,-0.11,0.01,0.13,0.71,2.59,21.34,0.00
bvp_lane,shift,slow,scan_hop,leaf,11630,-5.27,-1.74,-0.62,-0.10,0.01,0.12,0.57,1.42,8.25,-0.00
bvp_lane,shift,slow,scan_hop,clock_gate,327,-16.88,-10.07,-5.74,-1.94,0.11,2.08,6.92,12.22,18.21,0.22
bvp_lane,shift,slow,scan_hop,branch,181,-23.31,-13.55,-8.20,-1.47,-0.10,1.21,7.10,12.27,21.34,-0.16
bvp_lane,shift,slow,macro,all,450,-15.85,-14.81,-14.04,-12.24,5.53,12.31,13.80,18.33,18.44,2.23
bvp_lane,shift,slow,macro,branch,450,-15.85,-14.81,-14.04,-12.24,5.53,12.31,13.80,18.33,18.44,2.23
bvp_lane,shift,typical,all,all,23857,-92.63,-10.35,-2.43,-0.12,0.07,2.34,13.24,18.62,29.49,1.72
bvp_lane,shift,typical,all,self,480,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,11769,-5.14,-1.73,-0.63,-0.10,0.01,0.12,0.58,1.41,7.81,-0.00
bvp_lane,shift,typical,all,clock_gate,327,-18.25,-7.45,-5.10,-1.75,0.05,2.20,5.97,9.76,15.21,0.25
bvp_lane,shift,typical,all,branch,11281,-92.63,-14.45,-5.00,-0.31,2.73,8.37,15.98,20.42,29.49,3.64
bvp_lane,shift,typical,functional,all,11269,-92.63,-11.17,-4.00,-0.18,2.30,8.30,15.91,20.42,29.49,3.63
bvp_lane,shift,typical,functional,self,480,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,139,-1.08,-1.01,-0.79,-0.31,-0.02,0.23,1.02,1.36,1.63,-0.01
bvp_lane,shift,typical,functional,branch,10650,-92.63,-11.33,-4.18,-0.25,2.87,8.71,16.10,20.57,29.49,3.84
bvp_lane,shift,typical,scan_hop,all,12138,-22.82,-2.49,-0.81,-0.11,0.01,0.13,0.71,2.43,15.21,0.00
bvp_lane,shift,typical,scan_hop,leaf,11630,-5.14,-1.73,-0.63,-0.10,0.01,0.12,0.57,1.41,7.81,-0.00
bvp_lane,shift,typical,scan_hop,clock_gate,327,-18.25,-7.45,-5.10,-1.75,0.05,2.20,5.97,9.76,15.21,0.25
bvp_lane,shift,typical,scan_hop,branch,181,-22.82,-11.28,-6.70,-1.20,0.05,0.97,4.82,9.94,14.51,-0.27
bvp_lane,shift,typical,macro,all,450,-16.97,-16.12,-14.63,-7.56,4.55,7.47,8.44,18.01,18.14,0.39
bvp_lane,shift,typical,macro,branch,450,-16.97,-16.12,-14.63,-7.56,4.55,7.47,8.44,18.01,18.14,0.39
