level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,fast,all,all,15888,-117.84,-16.30,-6.08,-0.28,0.00,0.17,5.03,11.69,25.31,-0.31
bvp_row_builder,func,fast,all,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,all,leaf,9272,-3.24,-1.45,-0.54,-0.06,0.00,0.07,0.55,1.46,3.63,0.00
bvp_row_builder,func,fast,all,clock_gate,1812,-10.81,-6.69,-4.64,-1.34,0.15,1.59,4.71,6.67,10.87,0.10
bvp_row_builder,func,fast,all,branch,4209,-117.84,-28.63,-11.90,-4.92,-1.60,3.08,10.72,24.51,25.31,-1.21
bvp_row_builder,func,fast,functional,all,5247,-117.84,-12.99,-7.87,-2.40,0.00,1.67,5.96,9.30,13.76,-0.52
bvp_row_builder,func,fast,functional,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,functional,leaf,440,-1.82,-1.68,-1.19,-0.41,-0.04,0.33,1.15,1.83,2.11,-0.04
bvp_row_builder,func,fast,functional,clock_gate,1634,-10.81,-7.01,-4.76,-1.32,0.19,1.66,4.73,6.65,7.98,0.13
bvp_row_builder,func,fast,functional,branch,2578,-117.84,-15.82,-10.70,-4.18,-0.93,3.02,6.94,11.01,13.76,-1.14
bvp_row_builder,func,fast,scan_hop,all,9081,-20.23,-1.72,-0.56,-0.06,0.01,0.06,0.57,1.65,10.87,-0.00
bvp_row_builder,func,fast,scan_hop,leaf,8832,-3.24,-1.38,-0.47,-0.06,0.01,0.06,0.50,1.39,3.63,0.00
bvp_row_builder,func,fast,scan_hop,clock_gate,178,-6.35,-5.24,-4.12,-1.43,-0.16,0.82,3.56,7.29,10.87,-0.14
bvp_row_builder,func,fast,scan_hop,branch,71,-20.23,-10.98,-5.88,-1.31,0.17,1.30,2.97,6.72,6.78,-0.33
bvp_row_builder,func,fast,macro,all,1560,-35.24,-29.19,-27.18,-6.16,-2.79,4.16,24.02,24.95,25.31,-1.37
bvp_row_builder,func,fast,macro,branch,1560,-35.24,-29.19,-27.18,-6.16,-2.79,4.16,24.02,24.95,25.31,-1.37
bvp_row_builder,func,slow,all,all,16036,-222.00,-16.76,-8.18,-0.31,0.00,0.15,5.77,17.30,54.78,-0.34
bvp_row_builder,func,slow,all,self,598,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,all,leaf,9280,-3.00,-1.33,-0.50,-0.06,0.00,0.06,0.50,1.33,3.39,0.00
bvp_row_builder,func,slow,all,clock_gate,1812,-11.37,-9.26,-4.92,-1.43,0.21,2.02,4.89,6.43,10.83,0.17
bvp_row_builder,func,slow,all,branch,4346,-222.00,-55.78,-13.76,-5.96,-1.38,3.08,16.12,53.92,54.78,-1.33
bvp_row_builder,func,slow,functional,all,5395,-222.00,-12.44,-8.64,-2.23,0.00,1.67,8.46,13.72,17.98,-0.46
bvp_row_builder,func,slow,functional,self,598,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,functional,leaf,448,-1.64,-1.56,-1.07,-0.37,-0.05,0.28,1.01,1.78,1.94,-0.05
bvp_row_builder,func,slow,functional,clock_gate,1634,-11.37,-9.28,-4.96,-1.40,0.27,2.11,4.90,6.23,9.97,0.21
bvp_row_builder,func,slow,functional,branch,2715,-222.00,-13.36,-10.32,-4.50,-0.87,2.74,12.12,14.69,17.98,-1.02
bvp_row_builder,func,slow,scan_hop,all,9081,-14.73,-1.75,-0.54,-0.05,0.00,0.06,0.54,1.65,14.56,-0.00
bvp_row_builder,func,slow,scan_hop,leaf,8832,-3.00,-1.27,-0.43,-0.05,0.00,0.06,0.46,1.30,3.39,0.00
bvp_row_builder,func,slow,scan_hop,clock_gate,178,-8.53,-7.06,-4.44,-1.64,-0.25,0.94,3.71,9.66,10.83,-0.22
bvp_row_builder,func,slow,scan_hop,branch,71,-14.73,-12.84,-7.19,-1.58,0.14,2.32,5.55,9.93,14.56,-0.08
bvp_row_builder,func,slow,macro,all,1560,-62.53,-58.17,-54.35,-9.40,-2.66,4.31,51.38,54.35,54.78,-1.92
bvp_row_builder,func,slow,macro,branch,1560,-62.53,-58.17,-54.35,-9.40,-2.66,4.31,51.38,54.35,54.78,-1.92
bvp_row_builder,func,typical,all,all,15867,-155.70,-15.34,-6.81,-0.29,0.00,0.16,5.20,13.71,35.76,-0.33
bvp_row_builder,func,typical,all,self,599,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,all,leaf,9278,-3.05,-1.38,-0.52,-0.06,0.00,0.06,0.52,1.38,3.49,0.00
bvp_row_builder,func,typical,all,clock_gate,1813,-10.46,-6.75,-4.36,-1.43,0.21,1.54,4.43,6.30,10.65,0.10
bvp_row_builder,func,typical,all,branch,4177,-155.70,-38.71,-11.83,-5.48,-1.66,3.01,12.57,34.83,35.76,-1.31
bvp_row_builder,func,typical,functional,all,5226,-155.70,-12.54,-7.87,-2.18,0.00,1.48,6.90,10.24,13.94,-0.51
bvp_row_builder,func,typical,functional,self,599,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,functional,leaf,446,-1.71,-1.61,-1.12,-0.38,-0.05,0.30,1.06,1.80,2.01,-0.05
bvp_row_builder,func,typical,functional,clock_gate,1635,-10.46,-6.84,-4.36,-1.42,0.29,1.62,4.47,6.23,7.29,0.13
bvp_row_builder,func,typical,functional,branch,2546,-155.70,-14.79,-9.92,-4.43,-0.95,3.03,8.64,11.19,13.94,-1.13
bvp_row_builder,func,typical,scan_hop,all,9081,-18.48,-1.73,-0.53,-0.06,0.01,0.06,0.55,1.60,10.65,-0.00
bvp_row_builder,func,typical,scan_hop,leaf,8832,-3.05,-1.32,-0.45,-0.05,0.01,0.06,0.48,1.33,3.49,0.00
bvp_row_builder,func,typical,scan_hop,clock_gate,178,-6.93,-5.81,-3.73,-1.54,-0.20,0.80,3.25,8.06,10.65,-0.18
bvp_row_builder,func,typical,scan_hop,branch,71,-18.48,-11.05,-6.80,-1.31,0.19,1.39,4.21,7.02,9.51,-0.23
bvp_row_builder,func,typical,macro,all,1560,-45.31,-39.04,-37.25,-7.39,-3.22,4.15,33.96,35.31,35.76,-1.65
bvp_row_builder,func,typical,macro,branch,1560,-45.31,-39.04,-37.25,-7.39,-3.22,4.15,33.96,35.31,35.76,-1.65
bvp_row_builder,shift,fast,all,all,15888,-117.84,-16.30,-6.08,-0.28,0.00,0.17,5.03,11.69,25.31,-0.31
bvp_row_builder,shift,fast,all,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,all,leaf,9272,-3.24,-1.45,-0.54,-0.06,0.00,0.07,0.55,1.46,3.63,0.00
bvp_row_builder,shift,fast,all,clock_gate,1812,-10.81,-6.69,-4.64,-1.34,0.15,1.59,4.71,6.67,10.87,0.10
bvp_row_builder,shift,fast,all,branch,4209,-117.84,-28.63,-11.90,-4.92,-1.60,3.08,10.72,24.51,25.31,-1.21
bvp_row_builder,shift,fast,functional,all,5247,-117.84,-12.99,-7.87,-2.40,0.00,1.67,5.96,9.30,13.76,-0.52
bvp_row_builder,shift,fast,functional,self,595,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,functional,leaf,440,-1.82,-1.68,-1.19,-0.41,-0.04,0.33,1.15,1.83,2.11,-0.04
bvp_row_builder,shift,fast,functional,clock_gate,1634,-10.81,-7.01,-4.76,-1.32,0.19,1.66,4.73,6.65,7.98,0.13
bvp_row_builder,shift,fast,functional,branch,2578,-117.84,-15.82,-10.70,-4.18,-0.93,3.02,6.94,11.01,13.76,-1.14
bvp_row_builder,shift,fast,scan_hop,all,9081,-20.23,-1.72,-0.56,-0.06,0.01,0.06,0.57,1.65,10.87,-0.00
bvp_row_builder,shift,fast,scan_hop,leaf,8832,-3.24,-1.38,-0.47,-0.06,0.01,0.06,0.50,1.39,3.63,0.00
bvp_row_builder,shift,fast,scan_hop,clock_gate,178,-6.35,-5.24,-4.12,-1.43,-0.16,0.82,3.56,7.29,10.87,-0.14
bvp_row_builder,shift,fast,scan_hop,branch,71,-20.23,-10.98,-5.88,-1.31,0.17,1.30,2.97,6.72,6.78,-0.33
bvp_row_builder,shift,fast,macro,all,1560,-35.24,-29.19,-27.18,-6.16,-2.79,4.16,24.02,24.95,25.31,-1.37
bvp_row_builder,shift,fast,macro,branch,1560,-35.24,-29.19,-27.18,-6.16,-2.79,4.16,24.02,24.95,25.31,-1.37
bvp_row_builder,shift,slow,all,all,16036,-222.00,-16.76,-8.18,-0.31,0.00,0.15,5.77,17.30,54.78,-0.34
bvp_row_builder,shift,slow,all,self,598,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,all,leaf,9279,-3.00,-1.33,-0.50,-0.06,0.00,0.06,0.50,1.33,3.39,0.00
bvp_row_builder,shift,slow,all,clock_gate,1813,-11.37,-9.26,-4.92,-1.42,0.21,2.03,4.89,6.43,10.83,0.17
bvp_row_builder,shift,slow,all,branch,4346,-222.00,-55.78,-13.76,-5.96,-1.38,3.08,16.12,53.92,54.78,-1.33
bvp_row_builder,shift,slow,functional,all,5395,-222.00,-12.44,-8.64,-2.23,0.00,1.67,8.46,13.72,17.98,-0.46
bvp_row_builder,shift,slow,functional,self,598,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,functional,leaf,447,-1.64,-1.56,-1.07,-0.37,-0.05,0.28,1.01,1.78,1.94,-0.05
bvp_row_builder,shift,slow,functional,clock_gate,1635,-11.37,-9.28,-4.96,-1.40,0.27,2.11,4.90,6.23,9.97,0.21
bvp_row_builder,shift,slow,functional,branch,2715,-222.00,-13.36,-10.32,-4.50,-0.87,2.74,12.12,14.69,17.98,-1.02
bvp_row_builder,shift,slow,scan_hop,all,9081,-14.73,-1.75,-0.54,-0.05,0.00,0.06,0.54,1.65,14.56,-0.00
bvp_row_builder,shift,slow,scan_hop,leaf,8832,-3.00,-1.27,-0.43,-0.05,0.00,0.06,0.46,1.30,3.39,0.00
bvp_row_builder,shift,slow,scan_hop,clock_gate,178,-8.53,-7.06,-4.44,-1.64,-0.25,0.94,3.71,9.66,10.83,-0.22
bvp_row_builder,shift,slow,scan_hop,branch,71,-14.73,-12.84,-7.19,-1.58,0.14,2.32,5.55,9.93,14.56,-0.08
bvp_row_builder,shift,slow,macro,all,1560,-62.53,-58.17,-54.35,-9.40,-2.66,4.31,51.38,54.35,54.78,-1.92
bvp_row_builder,shift,slow,macro,branch,1560,-62.53,-58.17,-54.35,-9.40,-2.66,4.31,51.38,54.35,54.78,-1.92
bvp_row_builder,shift,typical,all,all,15867,-155.70,-15.34,-6.81,-0.29,0.00,0.16,5.20,13.71,35.76,-0.33
bvp_row_builder,shift,typical,all,self,599,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,all,leaf,9278,-3.05,-1.38,-0.52,-0.06,0.00,0.06,0.52,1.38,3.49,0.00
bvp_row_builder,shift,typical,all,clock_gate,1813,-10.46,-6.75,-4.36,-1.43,0.21,1.55,4.43,6.30,10.65,0.10
bvp_row_builder,shift,typical,all,branch,4177,-155.70,-38.71,-11.83,-5.48,-1.66,3.01,12.57,34.83,35.76,-1.31
bvp_row_builder,shift,typical,functional,all,5226,-155.70,-12.54,-7.87,-2.18,0.00,1.48,6.90,10.24,13.94,-0.51
bvp_row_builder,shift,typical,functional,self,599,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,functional,leaf,446,-1.71,-1.61,-1.12,-0.38,-0.05,0.30,1.06,1.80,2.01,-0.05
bvp_row_builder,shift,typical,functional,clock_gate,1635,-10.46,-6.84,-4.36,-1.42,0.29,1.62,4.47,6.23,7.29,0.13
bvp_row_builder,shift,typical,functional,branch,2546,-155.70,-14.79,-9.92,-4.43,-0.95,3.03,8.64,11.19,13.94,-1.13
bvp_row_builder,shift,typical,scan_hop,all,9081,-18.48,-1.73,-0.53,-0.06,0.01,0.06,0.55,1.60,10.65,-0.00
bvp_row_builder,shift,typical,scan_hop,leaf,8832,-3.05,-1.32,-0.45,-0.05,0.01,0.06,0.48,1.33,3.49,0.00
bvp_row_builder,shift,typical,scan_hop,clock_gate,178,-6.93,-5.81,-3.73,-1.54,-0.20,0.80,3.25,8.06,10.65,-0.18
bvp_row_builder,shift,typical,scan_hop,branch,71,-18.48,-11.05,-6.80,-1.31,0.19,1.39,4.21,7.02,9.51,-0.23
bvp_row_builder,shift,typical,macro,all,1560,-45.31,-39.04,-37.25,-7.39,-3.22,4.15,33.96,35.31,35.76,-1.65
bvp_row_builder,shift,typical,macro,branch,1560,-45.31,-39.04,-37.25,-7.39,-3.22,4.15,33.96,35.31,35.76,-1.65
