level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,25494,-76.76,-9.44,-3.67,-0.24,0.03,1.07,9.72,13.98,70.76,0.80
bvp_lane,func,fast,all,self,620,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,12608,-5.95,-1.61,-0.63,-0.11,0.01,0.12,0.59,1.41,4.91,-0.00
bvp_lane,func,fast,all,clock_gate,364,-13.08,-9.34,-5.88,-1.68,0.08,2.00,5.96,10.89,12.73,0.12
bvp_lane,func,fast,all,branch,11902,-76.76,-65.20,-5.85,-1.22,1.14,5.78,12.14,15.68,70.76,1.71
bvp_lane,func,fast,functional,all,12090,-76.76,-10.42,-4.97,-0.99,0.81,5.27,11.77,14.69,19.56,1.73
bvp_lane,func,fast,functional,self,620,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,182,-2.05,-1.68,-1.01,-0.32,-0.05,0.29,1.05,1.87,3.41,-0.00
bvp_lane,func,fast,functional,branch,11288,-76.76,-10.51,-5.24,-1.16,1.18,5.71,11.96,14.87,19.56,1.85
bvp_lane,func,fast,scan_hop,all,12954,-18.02,-2.59,-0.74,-0.12,0.01,0.13,0.72,2.28,15.68,-0.00
bvp_lane,func,fast,scan_hop,leaf,12426,-5.95,-1.60,-0.62,-0.11,0.01,0.12,0.58,1.41,4.91,-0.00
bvp_lane,func,fast,scan_hop,clock_gate,364,-13.08,-9.34,-5.88,-1.68,0.08,2.00,5.96,10.89,12.73,0.12
bvp_lane,func,fast,scan_hop,branch,164,-18.02,-7.93,-4.81,-1.48,0.10,1.15,4.20,9.46,15.68,-0.10
bvp_lane,func,fast,macro,all,450,-73.33,-69.25,-67.64,-5.24,2.41,7.06,65.97,70.58,70.76,-1.12
bvp_lane,func,fast,macro,branch,450,-73.33,-69.25,-67.64,-5.24,2.41,7.06,65.97,70.58,70.76,-1.12
bvp_lane,func,slow,all,all,25490,-142.75,-19.29,-4.66,-0.12,0.07,3.33,17.33,23.99,142.64,1.99
bvp_lane,func,slow,all,self,546,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,12607,-6.02,-1.55,-0.60,-0.10,0.01,0.12,0.56,1.41,4.79,-0.00
bvp_lane,func,slow,all,clock_gate,364,-15.78,-12.11,-8.66,-2.11,0.12,2.46,8.16,10.81,16.96,0.08
bvp_lane,func,slow,all,branch,11973,-142.75,-127.58,-9.56,-0.49,4.05,11.53,21.17,26.66,142.64,4.24
bvp_lane,func,slow,functional,all,12086,-142.75,-20.47,-7.89,-0.20,3.26,11.09,20.45,24.99,29.22,4.31
bvp_lane,func,slow,functional,self,546,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,181,-1.86,-1.45,-0.79,-0.27,-0.05,0.28,0.93,1.69,3.15,0.00
bvp_lane,func,slow,functional,branch,11359,-142.75,-20.78,-8.29,-0.36,4.15,11.56,20.85,25.11,29.22,4.59
bvp_lane,func,slow,scan_hop,all,12954,-19.44,-2.89,-0.73,-0.11,0.01,0.13,0.70,2.68,22.95,-0.00
bvp_lane,func,slow,scan_hop,leaf,12426,-6.02,-1.55,-0.60,-0.10,0.01,0.12,0.55,1.39,4.79,-0.00
bvp_lane,func,slow,scan_hop,clock_gate,364,-15.78,-12.11,-8.66,-2.11,0.12,2.46,8.16,10.81,16.96,0.08
bvp_lane,func,slow,scan_hop,branch,164,-19.44,-15.98,-7.83,-1.66,0.11,1.67,7.31,19.48,22.95,-0.03
bvp_lane,func,slow,macro,all,450,-138.65,-138.42,-136.29,-9.14,5.07,11.53,128.09,142.49,142.64,-3.04
bvp_lane,func,slow,macro,branch,450,-138.65,-138.42,-136.29,-9.14,5.07,11.53,128.09,142.49,142.64,-3.04
bvp_lane,func,typical,all,all,25493,-100.59,-12.78,-3.45,-0.15,0.06,1.81,11.64,16.89,96.89,1.12
bvp_lane,func,typical,all,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,12609,-5.95,-1.57,-0.61,-0.10,0.01,0.12,0.57,1.39,4.82,-0.00
bvp_lane,func,typical,all,clock_gate,364,-13.47,-10.18,-6.50,-1.73,0.16,2.15,6.52,10.74,14.22,0.10
bvp_lane,func,typical,all,branch,11925,-100.59,-88.12,-7.14,-0.68,2.06,6.89,14.74,18.95,96.89,2.38
bvp_lane,func,typical,functional,all,12089,-100.59,-13.97,-5.52,-0.46,1.69,6.24,14.35,17.58,22.45,2.42
bvp_lane,func,typical,functional,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,183,-1.94,-1.58,-0.98,-0.30,-0.05,0.26,0.99,1.76,3.26,-0.01
bvp_lane,func,typical,functional,branch,11311,-100.59,-14.09,-5.89,-0.60,2.12,6.75,14.53,17.70,22.45,2.59
bvp_lane,func,typical,scan_hop,all,12954,-18.31,-2.69,-0.73,-0.11,0.01,0.13,0.70,2.40,18.04,-0.00
bvp_lane,func,typical,scan_hop,leaf,12426,-5.95,-1.57,-0.60,-0.10,0.01,0.12,0.56,1.39,4.82,-0.00
bvp_lane,func,typical,scan_hop,clock_gate,364,-13.47,-10.18,-6.50,-1.73,0.16,2.15,6.52,10.74,14.22,0.10
bvp_lane,func,typical,scan_hop,branch,164,-18.31,-10.34,-5.55,-1.51,0.10,1.20,5.20,11.09,18.04,-0.07
bvp_lane,func,typical,macro,all,450,-96.74,-94.38,-92.58,-6.47,2.79,8.56,88.59,96.73,96.89,-1.84
bvp_lane,func,typical,macro,branch,450,-96.74,-94.38,-92.58,-6.47,2.79,8.56,88.59,96.73,96.89,-1.84
bvp_lane,shift,fast,all,all,25494,-76.76,-9.44,-3.67,-0.24,0.03,1.07,9.72,13.98,70.76,0.80
bvp_lane,shift,fast,all,self,622,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,12608,-5.95,-1.61,-0.63,-0.11,0.01,0.12,0.59,1.41,4.91,-0.00
bvp_lane,shift,fast,all,clock_gate,364,-13.08,-9.34,-5.88,-1.68,0.08,2.00,5.96,10.89,12.73,0.12
bvp_lane,shift,fast,all,branch,11900,-76.76,-65.20,-5.84,-1.22,1.14,5.78,12.14,15.68,70.76,1.71
bvp_lane,shift,fast,functional,all,12090,-76.76,-10.42,-4.96,-0.99,0.81,5.27,11.77,14.69,19.56,1.73
bvp_lane,shift,fast,functional,self,622,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,182,-2.05,-1.68,-1.01,-0.32,-0.05,0.29,1.05,1.87,3.41,-0.00
bvp_lane,shift,fast,functional,branch,11286,-76.76,-10.51,-5.24,-1.16,1.18,5.72,11.97,14.87,19.56,1.85
bvp_lane,shift,fast,scan_hop,all,12954,-18.02,-2.59,-0.74,-0.12,0.01,0.13,0.72,2.28,15.68,-0.00
bvp_lane,shift,fast,scan_hop,leaf,12426,-5.95,-1.60,-0.62,-0.11,0.01,0.12,0.58,1.41,4.91,-0.00
bvp_lane,shift,fast,scan_hop,clock_gate,364,-13.08,-9.34,-5.88,-1.68,0.08,2.00,5.96,10.89,12.73,0.12
bvp_lane,shift,fast,scan_hop,branch,164,-18.02,-7.93,-4.81,-1.48,0.10,1.15,4.20,9.46,15.68,-0.10
bvp_lane,shift,fast,macro,all,450,-73.33,-69.25,-67.64,-5.24,2.41,7.06,65.97,70.58,70.76,-1.12
bvp_lane,shift,fast,macro,branch,450,-73.33,-69.25,-67.64,-5.24,2.41,7.06,65.97,70.58,70.76,-1.12
bvp_lane,shift,slow,all,all,25490,-142.75,-19.29,-4.66,-0.12,0.07,3.33,17.33,23.99,142.64,1.99
bvp_lane,shift,slow,all,self,546,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,12607,-6.02,-1.55,-0.60,-0.10,0.01,0.12,0.56,1.41,4.79,-0.00
bvp_lane,shift,slow,all,clock_gate,364,-15.78,-12.11,-8.66,-2.11,0.12,2.46,8.16,10.81,16.96,0.08
bvp_lane,shift,slow,all,branch,11973,-142.75,-127.58,-9.56,-0.49,4.05,11.53,21.17,26.66,142.64,4.24
bvp_lane,shift,slow,functional,all,12086,-142.75,-20.47,-7.89,-0.20,3.26,11.09,20.45,24.99,29.22,4.31
bvp_lane,shift,slow,functional,self,546,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,181,-1.86,-1.45,-0.79,-0.27,-0.05,0.28,0.93,1.69,3.15,0.00
bvp_lane,shift,slow,functional,branch,11359,-142.75,-20.78,-8.29,-0.36,4.15,11.56,20.85,25.11,29.22,4.59
bvp_lane,shift,slow,scan_hop,all,12954,-19.44,-2.89,-0.73,-0.11,0.01,0.13,0.70,2.68,22.95,-0.00
bvp_lane,shift,slow,scan_hop,leaf,12426,-6.02,-1.55,-0.60,-0.10,0.01,0.12,0.55,1.39,4.79,-0.00
bvp_lane,shift,slow,scan_hop,clock_gate,364,-15.78,-12.11,-8.66,-2.11,0.12,2.46,8.16,10.81,16.96,0.08
bvp_lane,shift,slow,scan_hop,branch,164,-19.44,-15.98,-7.83,-1.66,0.11,1.67,7.31,19.48,22.95,-0.03
bvp_lane,shift,slow,macro,all,450,-138.65,-138.42,-136.29,-9.14,5.07,11.53,128.09,142.49,142.64,-3.04
bvp_lane,shift,slow,macro,branch,450,-138.65,-138.42,-136.29,-9.14,5.07,11.53,128.09,142.49,142.64,-3.04
bvp_lane,shift,typical,all,all,25493,-100.59,-12.78,-3.45,-0.15,0.06,1.81,11.64,16.89,96.89,1.12
bvp_lane,shift,typical,all,self,597,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,12609,-5.95,-1.57,-0.61,-0.10,0.01,0.12,0.57,1.39,4.82,-0.00
bvp_lane,shift,typical,all,clock_gate,364,-13.47,-10.18,-6.50,-1.73,0.16,2.15,6.52,10.74,14.22,0.10
bvp_lane,shift,typical,all,branch,11923,-100.59,-88.12,-7.14,-0.68,2.06,6.89,14.74,18.95,96.89,2.39
bvp_lane,shift,typical,functional,all,12089,-100.59,-13.97,-5.52,-0.46,1.69,6.24,14.35,17.58,22.45,2.42
bvp_lane,shift,typical,functional,self,597,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,183,-1.94,-1.58,-0.98,-0.30,-0.05,0.26,0.99,1.76,3.26,-0.01
bvp_lane,shift,typical,functional,branch,11309,-100.59,-14.10,-5.89,-0.60,2.12,6.75,14.54,17.70,22.45,2.59
bvp_lane,shift,typical,scan_hop,all,12954,-18.31,-2.69,-0.73,-0.11,0.01,0.13,0.70,2.40,18.04,-0.00
bvp_lane,shift,typical,scan_hop,leaf,12426,-5.95,-1.57,-0.60,-0.10,0.01,0.12,0.56,1.39,4.82,-0.00
bvp_lane,shift,typical,scan_hop,clock_gate,364,-13.47,-10.18,-6.50,-1.73,0.16,2.15,6.52,10.74,14.22,0.10
bvp_lane,shift,typical,scan_hop,branch,164,-18.31,-10.34,-5.55,-1.51,0.10,1.20,5.20,11.09,18.04,-0.07
bvp_lane,shift,typical,macro,all,450,-96.74,-94.38,-92.58,-6.47,2.79,8.56,88.59,96.73,96.89,-1.84
bvp_lane,shift,typical,macro,branch,450,-96.74,-94.38,-92.58,-6.47,2.79,8.56,88.59,96.73,96.89,-1.84
