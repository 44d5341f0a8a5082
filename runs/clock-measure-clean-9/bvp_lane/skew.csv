level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,20598,-83.74,-10.82,-2.64,-0.09,0.05,1.40,9.68,16.88,90.19,1.09
bvp_lane,func,fast,all,self,1462,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,10199,-4.20,-1.67,-0.65,-0.10,0.01,0.13,0.64,1.47,5.61,0.00
bvp_lane,func,fast,all,clock_gate,293,-12.58,-8.53,-6.29,-1.98,0.23,1.90,7.20,11.19,16.15,0.19
bvp_lane,func,fast,all,branch,8644,-83.74,-77.74,-7.47,-0.23,2.11,6.50,13.42,20.06,90.19,2.58
bvp_lane,func,fast,functional,all,9624,-82.48,-11.38,-5.24,0.00,1.18,5.76,12.37,17.95,27.07,2.38
bvp_lane,func,fast,functional,self,1462,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,146,-1.73,-1.45,-0.77,-0.16,-0.03,0.27,0.91,1.19,1.39,0.03
bvp_lane,func,fast,functional,branch,8016,-82.48,-11.96,-6.24,-0.13,2.34,6.66,13.11,18.37,27.07,2.86
bvp_lane,func,fast,scan_hop,all,10524,-12.58,-2.81,-0.82,-0.11,0.02,0.13,0.77,2.55,16.15,0.00
bvp_lane,func,fast,scan_hop,leaf,10053,-4.20,-1.67,-0.65,-0.10,0.01,0.13,0.63,1.48,5.61,0.00
bvp_lane,func,fast,scan_hop,clock_gate,293,-12.58,-8.53,-6.29,-1.98,0.23,1.90,7.20,11.19,16.15,0.19
bvp_lane,func,fast,scan_hop,branch,178,-11.45,-8.67,-5.58,-1.81,-0.09,1.00,4.46,6.16,6.73,-0.42
bvp_lane,func,fast,macro,all,450,-83.74,-83.55,-82.51,-1.86,1.89,3.71,84.49,88.90,90.19,-1.20
bvp_lane,func,fast,macro,branch,450,-83.74,-83.55,-82.51,-1.86,1.89,3.71,84.49,88.90,90.19,-1.20
bvp_lane,func,slow,all,all,20594,-167.40,-24.15,-5.10,-0.11,0.04,1.70,15.28,29.49,175.31,1.45
bvp_lane,func,slow,all,self,1385,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,10200,-4.47,-1.64,-0.63,-0.09,0.01,0.12,0.63,1.47,5.82,0.00
bvp_lane,func,slow,all,clock_gate,293,-15.47,-12.17,-7.98,-2.44,0.17,2.73,9.69,15.47,22.57,0.23
bvp_lane,func,slow,all,branch,8716,-167.40,-151.03,-15.36,-0.83,3.04,9.41,23.91,35.22,175.31,3.42
bvp_lane,func,slow,functional,all,9620,-162.53,-24.81,-9.41,-0.19,1.37,8.34,21.26,32.32,42.52,3.18
bvp_lane,func,slow,functional,self,1385,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,147,-1.55,-1.33,-0.75,-0.18,-0.03,0.24,0.78,1.03,1.21,0.00
bvp_lane,func,slow,functional,branch,8088,-162.53,-25.44,-11.53,-0.75,3.07,9.57,23.01,32.78,42.52,3.79
bvp_lane,func,slow,scan_hop,all,10524,-27.11,-3.40,-0.80,-0.10,0.01,0.13,0.76,3.02,22.57,0.00
bvp_lane,func,slow,scan_hop,leaf,10053,-4.47,-1.66,-0.63,-0.09,0.01,0.12,0.62,1.47,5.82,0.00
bvp_lane,func,slow,scan_hop,clock_gate,293,-15.47,-12.17,-7.98,-2.44,0.17,2.73,9.69,15.47,22.57,0.23
bvp_lane,func,slow,scan_hop,branch,178,-27.11,-14.64,-9.13,-1.53,0.12,1.97,7.42,10.85,20.12,-0.43
bvp_lane,func,slow,macro,all,450,-167.40,-166.89,-165.98,-8.12,8.03,9.87,167.12,174.15,175.31,-1.56
bvp_lane,func,slow,macro,branch,450,-167.40,-166.89,-165.98,-8.12,8.03,9.87,167.12,174.15,175.31,-1.56
bvp_lane,func,typical,all,all,20597,-113.53,-15.61,-3.40,-0.09,0.04,1.41,11.45,20.88,120.73,1.17
bvp_lane,func,typical,all,self,1428,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,10201,-4.21,-1.64,-0.63,-0.10,0.01,0.12,0.63,1.44,5.67,0.00
bvp_lane,func,typical,all,clock_gate,293,-13.55,-9.35,-6.96,-2.08,0.19,2.08,8.06,12.57,18.39,0.21
bvp_lane,func,typical,all,branch,8675,-113.53,-104.40,-10.34,-0.41,2.44,7.30,16.78,24.91,120.73,2.76
bvp_lane,func,typical,functional,all,9623,-111.17,-16.50,-6.62,0.00,1.15,6.49,15.48,22.09,30.73,2.56
bvp_lane,func,typical,functional,self,1428,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,148,-1.62,-1.37,-0.71,-0.16,-0.03,0.26,0.84,1.11,1.29,0.02
bvp_lane,func,typical,functional,branch,8047,-111.17,-16.99,-7.83,-0.31,2.44,7.48,16.25,22.46,30.73,3.06
bvp_lane,func,typical,scan_hop,all,10524,-16.59,-3.00,-0.81,-0.10,0.01,0.13,0.77,2.59,18.39,0.00
bvp_lane,func,typical,scan_hop,leaf,10053,-4.21,-1.65,-0.63,-0.09,0.01,0.12,0.62,1.48,5.67,0.00
bvp_lane,func,typical,scan_hop,clock_gate,293,-13.55,-9.35,-6.96,-2.08,0.19,2.08,8.06,12.57,18.39,0.21
bvp_lane,func,typical,scan_hop,branch,178,-16.59,-9.97,-7.09,-1.72,-0.04,1.26,5.81,7.11,11.44,-0.43
bvp_lane,func,typical,macro,all,450,-113.53,-113.35,-112.07,-3.74,3.78,5.66,113.97,119.51,120.73,-1.39
bvp_lane,func,typical,macro,branch,450,-113.53,-113.35,-112.07,-3.74,3.78,5.66,113.97,119.51,120.73,-1.39
bvp_lane,shift,fast,all,all,20598,-83.74,-10.82,-2.64,-0.09,0.05,1.40,9.68,16.88,90.19,1.09
bvp_lane,shift,fast,all,self,1462,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,10199,-4.20,-1.67,-0.65,-0.10,0.01,0.13,0.64,1.47,5.61,0.00
bvp_lane,shift,fast,all,clock_gate,293,-12.58,-8.53,-6.29,-1.98,0.23,1.90,7.20,11.19,16.15,0.19
bvp_lane,shift,fast,all,branch,8644,-83.74,-77.74,-7.47,-0.23,2.11,6.50,13.42,20.06,90.19,2.58
bvp_lane,shift,fast,functional,all,9624,-82.48,-11.38,-5.24,0.00,1.18,5.76,12.37,17.95,27.07,2.38
bvp_lane,shift,fast,functional,self,1462,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,146,-1.73,-1.45,-0.77,-0.16,-0.03,0.27,0.91,1.19,1.39,0.03
bvp_lane,shift,fast,functional,branch,8016,-82.48,-11.96,-6.24,-0.13,2.34,6.66,13.11,18.37,27.07,2.86
bvp_lane,shift,fast,scan_hop,all,10524,-12.58,-2.81,-0.82,-0.11,0.02,0.13,0.77,2.55,16.15,0.00
bvp_lane,shift,fast,scan_hop,leaf,10053,-4.20,-1.67,-0.65,-0.10,0.01,0.13,0.63,1.48,5.61,0.00
bvp_lane,shift,fast,scan_hop,clock_gate,293,-12.58,-8.53,-6.29,-1.98,0.23,1.90,7.20,11.19,16.15,0.19
bvp_lane,shift,fast,scan_hop,branch,178,-11.45,-8.67,-5.58,-1.81,-0.09,1.00,4.46,6.16,6.73,-0.42
bvp_lane,shift,fast,macro,all,450,-83.74,-83.55,-82.51,-1.86,1.89,3.71,84.49,88.90,90.19,-1.20
bvp_lane,shift,fast,macro,branch,450,-83.74,-83.55,-82.51,-1.86,1.89,3.71,84.49,88.90,90.19,-1.20
bvp_lane,shift,slow,all,all,20594,-167.40,-24.15,-5.10,-0.11,0.04,1.70,15.28,29.49,175.31,1.45
bvp_lane,shift,slow,all,self,1385,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,10200,-4.47,-1.64,-0.63,-0.09,0.01,0.12,0.63,1.47,5.82,0.00
bvp_lane,shift,slow,all,clock_gate,293,-15.47,-12.17,-7.98,-2.44,0.17,2.73,9.69,15.47,22.57,0.23
bvp_lane,shift,slow,all,branch,8716,-167.40,-151.03,-15.36,-0.83,3.04,9.41,23.91,35.22,175.31,3.42
bvp_lane,shift,slow,functional,all,9620,-162.53,-24.81,-9.41,-0.19,1.37,8.34,21.26,32.32,42.52,3.18
bvp_lane,shift,slow,functional,self,1385,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,147,-1.55,-1.33,-0.75,-0.18,-0.03,0.24,0.78,1.03,1.21,0.00
bvp_lane,shift,slow,functional,branch,8088,-162.53,-25.44,-11.53,-0.75,3.07,9.57,23.01,32.78,42.52,3.79
bvp_lane,shift,slow,scan_hop,all,10524,-27.11,-3.40,-0.80,-0.10,0.01,0.13,0.76,3.02,22.57,0.00
bvp_lane,shift,slow,scan_hop,leaf,10053,-4.47,-1.66,-0.63,-0.09,0.01,0.12,0.62,1.47,5.82,0.00
bvp_lane,shift,slow,scan_hop,clock_gate,293,-15.47,-12.17,-7.98,-2.44,0.17,2.73,9.69,15.47,22.57,0.23
bvp_lane,shift,slow,scan_hop,branch,178,-27.11,-14.64,-9.13,-1.53,0.12,1.97,7.42,10.85,20.12,-0.43
bvp_lane,shift,slow,macro,all,450,-167.40,-166.89,-165.98,-8.12,8.03,9.87,167.12,174.15,175.31,-1.56
bvp_lane,shift,slow,macro,branch,450,-167.40,-166.89,-165.98,-8.12,8.03,9.87,167.12,174.15,175.31,-1.56
bvp_lane,shift,typical,all,all,20597,-113.53,-15.61,-3.40,-0.09,0.04,1.41,11.45,20.88,120.73,1.17
bvp_lane,shift,typical,all,self,1428,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,10201,-4.21,-1.64,-0.63,-0.10,0.01,0.12,0.63,1.44,5.67,0.00
bvp_lane,shift,typical,all,clock_gate,293,-13.55,-9.35,-6.96,-2.08,0.19,2.08,8.06,12.57,18.39,0.21
bvp_lane,shift,typical,all,branch,8675,-113.53,-104.40,-10.34,-0.41,2.44,7.30,16.78,24.91,120.73,2.76
bvp_lane,shift,typical,functional,all,9623,-111.17,-16.50,-6.62,0.00,1.15,6.49,15.48,22.09,30.73,2.56
bvp_lane,shift,typical,functional,self,1428,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,148,-1.62,-1.37,-0.71,-0.16,-0.03,0.26,0.84,1.11,1.29,0.02
bvp_lane,shift,typical,functional,branch,8047,-111.17,-16.99,-7.83,-0.31,2.44,7.48,16.25,22.46,30.73,3.06
bvp_lane,shift,typical,scan_hop,all,10524,-16.59,-3.00,-0.81,-0.10,0.01,0.13,0.77,2.59,18.39,0.00
bvp_lane,shift,typical,scan_hop,leaf,10053,-4.21,-1.65,-0.63,-0.09,0.01,0.12,0.62,1.48,5.67,0.00
bvp_lane,shift,typical,scan_hop,clock_gate,293,-13.55,-9.35,-6.96,-2.08,0.19,2.08,8.06,12.57,18.39,0.21
bvp_lane,shift,typical,scan_hop,branch,178,-16.59,-9.97,-7.09,-1.72,-0.04,1.26,5.81,7.11,11.44,-0.43
bvp_lane,shift,typical,macro,all,450,-113.53,-113.35,-112.07,-3.74,3.78,5.66,113.97,119.51,120.73,-1.39
bvp_lane,shift,typical,macro,branch,450,-113.53,-113.35,-112.07,-3.74,3.78,5.66,113.97,119.51,120.73,-1.39
