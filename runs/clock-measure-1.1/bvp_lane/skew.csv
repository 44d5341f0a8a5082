level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_lane,func,fast,all,all,18109,-81.92,-10.22,-3.00,-0.09,0.02,1.27,12.60,18.47,74.42,1.46
bvp_lane,func,fast,all,self,1452,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,all,leaf,9180,-3.37,-1.47,-0.63,-0.09,0.01,0.10,0.57,1.45,3.13,-0.00
bvp_lane,func,fast,all,clock_gate,162,-11.97,-9.34,-4.55,-1.72,0.41,2.18,6.29,8.20,9.05,0.29
bvp_lane,func,fast,all,branch,7315,-81.92,-70.11,-4.97,-0.84,2.67,9.44,16.33,21.27,74.42,3.60
bvp_lane,func,fast,functional,all,8368,-81.92,-9.40,-4.08,0.00,1.24,8.29,15.28,19.03,23.14,3.34
bvp_lane,func,fast,functional,self,1452,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,fast,functional,leaf,179,-2.80,-1.55,-1.15,-0.34,-0.03,0.28,0.78,1.14,1.46,-0.05
bvp_lane,func,fast,functional,branch,6737,-81.92,-11.02,-4.45,-0.58,3.06,9.67,16.02,19.24,23.14,4.16
bvp_lane,func,fast,scan_hop,all,9291,-11.97,-2.04,-0.71,-0.09,0.01,0.11,0.68,1.98,9.05,-0.00
bvp_lane,func,fast,scan_hop,leaf,9001,-3.37,-1.47,-0.62,-0.09,0.01,0.10,0.56,1.45,3.13,0.00
bvp_lane,func,fast,scan_hop,clock_gate,162,-11.97,-9.34,-4.55,-1.72,0.41,2.18,6.29,8.20,9.05,0.29
bvp_lane,func,fast,scan_hop,branch,128,-10.79,-9.50,-6.12,-1.59,-0.01,1.05,3.87,7.31,7.95,-0.44
bvp_lane,func,fast,macro,all,450,-75.64,-74.36,-72.02,-7.48,-0.67,3.30,66.28,73.31,74.42,-3.49
bvp_lane,func,fast,macro,branch,450,-75.64,-74.36,-72.02,-7.48,-0.67,3.30,66.28,73.31,74.42,-3.49
bvp_lane,func,slow,all,all,18107,-161.04,-20.45,-3.12,-0.07,0.03,1.76,21.32,27.83,142.49,2.58
bvp_lane,func,slow,all,self,1441,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,all,leaf,9179,-3.54,-1.47,-0.60,-0.09,0.01,0.10,0.55,1.39,3.11,-0.00
bvp_lane,func,slow,all,clock_gate,162,-12.40,-10.41,-7.76,-1.12,0.31,2.31,7.37,9.11,9.45,0.39
bvp_lane,func,slow,all,branch,7325,-161.04,-132.64,-5.61,-0.48,3.63,16.63,25.06,31.08,142.49,6.36
bvp_lane,func,slow,functional,all,8366,-161.04,-14.25,-4.68,0.00,1.83,14.38,24.09,28.38,32.82,5.81
bvp_lane,func,slow,functional,self,1441,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,slow,functional,leaf,178,-2.66,-1.66,-1.20,-0.33,-0.04,0.22,0.70,1.10,1.33,-0.09
bvp_lane,func,slow,functional,branch,6747,-161.04,-24.86,-5.12,-0.12,4.25,16.70,24.71,28.65,32.82,7.21
bvp_lane,func,slow,scan_hop,all,9291,-27.22,-1.95,-0.69,-0.09,0.01,0.10,0.66,2.03,11.36,-0.00
bvp_lane,func,slow,scan_hop,leaf,9001,-3.54,-1.46,-0.58,-0.08,0.01,0.09,0.54,1.39,3.11,0.00
bvp_lane,func,slow,scan_hop,clock_gate,162,-12.40,-10.41,-7.76,-1.12,0.31,2.31,7.37,9.11,9.45,0.39
bvp_lane,func,slow,scan_hop,branch,128,-27.22,-11.56,-6.84,-1.68,-0.01,1.24,4.58,6.96,11.36,-0.55
bvp_lane,func,slow,macro,all,450,-140.28,-138.98,-134.96,-20.44,-0.66,19.74,131.90,140.16,142.49,-4.40
bvp_lane,func,slow,macro,branch,450,-140.28,-138.98,-134.96,-20.44,-0.66,19.74,131.90,140.16,142.49,-4.40
bvp_lane,func,typical,all,all,18107,-110.30,-11.51,-2.87,-0.08,0.02,1.38,15.16,21.05,98.73,1.75
bvp_lane,func,typical,all,self,1454,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,all,leaf,9180,-3.44,-1.45,-0.61,-0.09,0.01,0.10,0.56,1.42,3.10,-0.00
bvp_lane,func,typical,all,clock_gate,162,-11.91,-9.57,-5.50,-1.45,0.41,2.32,6.21,8.51,8.83,0.32
bvp_lane,func,typical,all,branch,7311,-110.30,-92.34,-5.41,-0.72,2.87,11.49,19.09,23.79,98.73,4.33
bvp_lane,func,typical,functional,all,8366,-110.30,-8.65,-4.35,0.00,1.39,9.84,18.07,21.53,26.01,4.00
bvp_lane,func,typical,functional,self,1454,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,func,typical,functional,leaf,179,-2.70,-1.50,-1.22,-0.35,-0.04,0.23,0.73,1.11,1.38,-0.09
bvp_lane,func,typical,functional,branch,6733,-110.30,-12.32,-4.79,-0.45,3.21,11.81,18.79,21.90,26.01,4.97
bvp_lane,func,typical,scan_hop,all,9291,-16.59,-1.96,-0.70,-0.09,0.01,0.10,0.67,2.03,8.83,-0.00
bvp_lane,func,typical,scan_hop,leaf,9001,-3.44,-1.45,-0.60,-0.09,0.01,0.10,0.55,1.42,3.10,0.00
bvp_lane,func,typical,scan_hop,clock_gate,162,-11.91,-9.57,-5.50,-1.45,0.41,2.32,6.21,8.51,8.83,0.32
bvp_lane,func,typical,scan_hop,branch,128,-16.59,-10.14,-6.70,-1.25,-0.12,1.14,4.08,6.54,7.01,-0.47
bvp_lane,func,typical,macro,all,450,-97.86,-96.67,-95.03,-10.58,-0.29,8.91,90.42,97.21,98.73,-3.84
bvp_lane,func,typical,macro,branch,450,-97.86,-96.67,-95.03,-10.58,-0.29,8.91,90.42,97.21,98.73,-3.84
bvp_lane,shift,fast,all,all,18109,-81.92,-10.22,-3.00,-0.09,0.02,1.27,12.60,18.47,74.42,1.46
bvp_lane,shift,fast,all,self,1452,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,all,leaf,9180,-3.37,-1.47,-0.63,-0.09,0.01,0.10,0.57,1.45,3.13,-0.00
bvp_lane,shift,fast,all,clock_gate,162,-11.97,-9.34,-4.55,-1.72,0.41,2.18,6.29,8.20,9.05,0.29
bvp_lane,shift,fast,all,branch,7315,-81.92,-70.11,-4.97,-0.84,2.67,9.44,16.33,21.27,74.42,3.61
bvp_lane,shift,fast,functional,all,8368,-81.92,-9.40,-4.08,0.00,1.25,8.29,15.28,19.03,23.14,3.34
bvp_lane,shift,fast,functional,self,1452,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,fast,functional,leaf,179,-2.80,-1.55,-1.15,-0.34,-0.03,0.28,0.78,1.14,1.46,-0.05
bvp_lane,shift,fast,functional,branch,6737,-81.92,-11.02,-4.45,-0.58,3.06,9.67,16.02,19.24,23.14,4.16
bvp_lane,shift,fast,scan_hop,all,9291,-11.97,-2.04,-0.71,-0.09,0.01,0.11,0.68,1.98,9.05,-0.00
bvp_lane,shift,fast,scan_hop,leaf,9001,-3.37,-1.47,-0.62,-0.09,0.01,0.10,0.56,1.45,3.13,0.00
bvp_lane,shift,fast,scan_hop,clock_gate,162,-11.97,-9.34,-4.55,-1.72,0.41,2.18,6.29,8.20,9.05,0.29
bvp_lane,shift,fast,scan_hop,branch,128,-10.79,-9.50,-6.12,-1.59,-0.01,1.05,3.87,7.31,7.95,-0.44
bvp_lane,shift,fast,macro,all,450,-75.64,-74.36,-72.02,-7.48,-0.67,3.30,66.28,73.31,74.42,-3.49
bvp_lane,shift,fast,macro,branch,450,-75.64,-74.36,-72.02,-7.48,-0.67,3.30,66.28,73.31,74.42,-3.49
bvp_lane,shift,slow,all,all,18107,-161.04,-20.45,-3.12,-0.07,0.03,1.76,21.32,27.83,142.49,2.58
bvp_lane,shift,slow,all,self,1441,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,all,leaf,9179,-3.54,-1.47,-0.60,-0.09,0.01,0.10,0.55,1.39,3.11,-0.00
bvp_lane,shift,slow,all,clock_gate,162,-12.40,-10.41,-7.76,-1.12,0.31,2.31,7.37,9.11,9.45,0.39
bvp_lane,shift,slow,all,branch,7325,-161.04,-132.64,-5.61,-0.48,3.63,16.63,25.06,31.08,142.49,6.36
bvp_lane,shift,slow,functional,all,8366,-161.04,-14.25,-4.68,0.00,1.83,14.38,24.09,28.38,32.82,5.81
bvp_lane,shift,slow,functional,self,1441,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,slow,functional,leaf,178,-2.66,-1.66,-1.20,-0.33,-0.04,0.22,0.70,1.10,1.33,-0.09
bvp_lane,shift,slow,functional,branch,6747,-161.04,-24.86,-5.12,-0.12,4.25,16.70,24.71,28.65,32.82,7.21
bvp_lane,shift,slow,scan_hop,all,9291,-27.22,-1.95,-0.69,-0.09,0.01,0.10,0.66,2.03,11.36,-0.00
bvp_lane,shift,slow,scan_hop,leaf,9001,-3.54,-1.46,-0.58,-0.08,0.01,0.09,0.54,1.39,3.11,0.00
bvp_lane,shift,slow,scan_hop,clock_gate,162,-12.40,-10.41,-7.76,-1.12,0.31,2.31,7.37,9.11,9.45,0.39
bvp_lane,shift,slow,scan_hop,branch,128,-27.22,-11.56,-6.84,-1.68,-0.01,1.24,4.58,6.96,11.36,-0.55
bvp_lane,shift,slow,macro,all,450,-140.28,-138.98,-134.96,-20.44,-0.66,19.74,131.90,140.16,142.49,-4.40
bvp_lane,shift,slow,macro,branch,450,-140.28,-138.98,-134.96,-20.44,-0.66,19.74,131.90,140.16,142.49,-4.40
bvp_lane,shift,typical,all,all,18107,-110.30,-11.51,-2.87,-0.08,0.02,1.38,15.16,21.05,98.73,1.75
bvp_lane,shift,typical,all,self,1454,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,all,leaf,9180,-3.44,-1.45,-0.61,-0.09,0.01,0.10,0.56,1.42,3.10,-0.00
bvp_lane,shift,typical,all,clock_gate,162,-11.91,-9.57,-5.50,-1.45,0.41,2.32,6.21,8.51,8.83,0.32
bvp_lane,shift,typical,all,branch,7311,-110.30,-92.34,-5.41,-0.72,2.87,11.49,19.09,23.79,98.73,4.33
bvp_lane,shift,typical,functional,all,8366,-110.30,-8.65,-4.35,0.00,1.39,9.84,18.07,21.53,26.01,4.00
bvp_lane,shift,typical,functional,self,1454,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_lane,shift,typical,functional,leaf,179,-2.70,-1.50,-1.22,-0.35,-0.04,0.23,0.73,1.11,1.38,-0.09
bvp_lane,shift,typical,functional,branch,6733,-110.30,-12.32,-4.79,-0.45,3.21,11.81,18.79,21.90,26.01,4.97
bvp_lane,shift,typical,scan_hop,all,9291,-16.59,-1.96,-0.70,-0.09,0.01,0.10,0.67,2.03,8.83,-0.00
bvp_lane,shift,typical,scan_hop,leaf,9001,-3.44,-1.45,-0.60,-0.09,0.01,0.10,0.55,1.42,3.10,0.00
bvp_lane,shift,typical,scan_hop,clock_gate,162,-11.91,-9.57,-5.50,-1.45,0.41,2.32,6.21,8.51,8.83,0.32
bvp_lane,shift,typical,scan_hop,branch,128,-16.59,-10.14,-6.70,-1.25,-0.12,1.14,4.08,6.54,7.01,-0.47
bvp_lane,shift,typical,macro,all,450,-97.86,-96.67,-95.03,-10.58,-0.29,8.91,90.42,97.21,98.73,-3.84
bvp_lane,shift,typical,macro,branch,450,-97.86,-96.67,-95.03,-10.58,-0.29,8.91,90.42,97.21,98.73,-3.84
