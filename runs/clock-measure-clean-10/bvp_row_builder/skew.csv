level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,fast,all,all,16299,-117.84,-15.61,-6.38,-0.32,0.00,0.19,5.24,11.42,25.23,-0.33
bvp_row_builder,func,fast,all,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,all,leaf,9274,-3.61,-1.34,-0.56,-0.06,0.00,0.07,0.55,1.35,3.54,0.00
bvp_row_builder,func,fast,all,clock_gate,1812,-9.67,-6.47,-4.46,-1.65,-0.09,1.44,4.58,6.45,10.98,-0.08
bvp_row_builder,func,fast,all,branch,4621,-117.84,-29.17,-12.01,-4.92,-0.89,2.88,10.36,24.40,25.23,-1.13
bvp_row_builder,func,fast,functional,all,5658,-117.84,-13.21,-7.76,-2.17,0.00,1.59,6.26,9.05,12.51,-0.50
bvp_row_builder,func,fast,functional,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,functional,leaf,442,-1.74,-1.66,-1.17,-0.46,-0.05,0.29,1.04,1.37,2.08,-0.08
bvp_row_builder,func,fast,functional,clock_gate,1634,-9.67,-6.53,-4.62,-1.68,-0.09,1.51,4.67,6.45,8.03,-0.08
bvp_row_builder,func,fast,functional,branch,2990,-117.84,-15.17,-10.65,-3.83,-0.25,2.83,7.35,10.11,12.51,-0.89
bvp_row_builder,func,fast,scan_hop,all,9081,-19.40,-1.67,-0.57,-0.06,0.00,0.07,0.57,1.63,10.98,-0.00
bvp_row_builder,func,fast,scan_hop,leaf,8832,-3.61,-1.26,-0.48,-0.06,0.01,0.06,0.50,1.34,3.54,0.00
bvp_row_builder,func,fast,scan_hop,clock_gate,178,-5.81,-5.29,-4.06,-1.45,-0.22,0.86,3.71,6.52,10.98,-0.16
bvp_row_builder,func,fast,scan_hop,branch,71,-19.40,-10.68,-5.50,-1.29,0.21,1.20,3.12,5.70,6.89,-0.33
bvp_row_builder,func,fast,macro,all,1560,-34.52,-29.72,-27.87,-6.82,-3.17,3.86,23.97,24.86,25.23,-1.64
bvp_row_builder,func,fast,macro,branch,1560,-34.52,-29.72,-27.87,-6.82,-3.17,3.86,23.97,24.86,25.23,-1.64
bvp_row_builder,func,slow,all,all,16273,-222.01,-17.59,-8.00,-0.39,0.00,0.15,5.70,17.89,54.81,-0.41
bvp_row_builder,func,slow,all,self,594,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,all,leaf,9273,-3.28,-1.22,-0.50,-0.06,0.00,0.06,0.50,1.26,3.39,0.00
bvp_row_builder,func,slow,all,clock_gate,1813,-10.52,-7.59,-4.72,-1.80,-0.07,1.60,4.04,5.41,11.04,-0.20
bvp_row_builder,func,slow,all,branch,4593,-222.01,-56.61,-14.21,-5.80,-1.35,2.51,16.64,53.83,54.81,-1.36
bvp_row_builder,func,slow,functional,all,5632,-222.01,-11.95,-8.35,-2.33,0.00,1.43,8.64,15.50,17.48,-0.50
bvp_row_builder,func,slow,functional,self,594,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,functional,leaf,441,-1.56,-1.50,-1.04,-0.41,-0.06,0.25,0.94,1.29,1.99,-0.07
bvp_row_builder,func,slow,functional,clock_gate,1635,-10.52,-7.61,-4.72,-1.81,-0.04,1.65,4.04,5.29,6.80,-0.19
bvp_row_builder,func,slow,functional,branch,2962,-222.01,-12.88,-9.89,-4.51,-0.70,2.15,12.77,16.24,17.48,-0.83
bvp_row_builder,func,slow,scan_hop,all,9081,-14.04,-1.71,-0.54,-0.06,0.00,0.06,0.53,1.60,15.10,-0.00
bvp_row_builder,func,slow,scan_hop,leaf,8832,-3.28,-1.17,-0.45,-0.05,0.00,0.06,0.46,1.24,3.39,0.00
bvp_row_builder,func,slow,scan_hop,clock_gate,178,-8.46,-7.33,-4.68,-1.63,-0.41,0.94,3.86,8.13,11.04,-0.24
bvp_row_builder,func,slow,scan_hop,branch,71,-14.04,-13.21,-7.12,-1.98,-0.08,2.08,5.16,10.28,15.10,-0.08
bvp_row_builder,func,slow,macro,all,1560,-62.38,-59.96,-55.26,-10.33,-3.57,3.86,51.43,54.45,54.81,-2.43
bvp_row_builder,func,slow,macro,branch,1560,-62.38,-59.96,-55.26,-10.33,-3.57,3.86,51.43,54.45,54.81,-2.43
bvp_row_builder,func,typical,all,all,16168,-155.69,-14.86,-7.49,-0.36,0.00,0.15,5.56,14.05,35.73,-0.38
bvp_row_builder,func,typical,all,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,all,leaf,9279,-3.41,-1.26,-0.53,-0.06,0.00,0.06,0.52,1.30,3.45,0.00
bvp_row_builder,func,typical,all,clock_gate,1811,-9.49,-6.24,-4.31,-1.71,-0.13,1.35,4.22,5.85,10.75,-0.15
bvp_row_builder,func,typical,all,branch,4486,-155.69,-39.55,-12.53,-5.13,-1.22,2.65,12.56,34.82,35.73,-1.30
bvp_row_builder,func,typical,functional,all,5527,-155.69,-12.73,-8.16,-2.12,0.00,1.31,7.10,10.73,12.89,-0.54
bvp_row_builder,func,typical,functional,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,functional,leaf,447,-1.63,-1.57,-1.10,-0.44,-0.06,0.26,0.97,1.31,2.01,-0.08
bvp_row_builder,func,typical,functional,clock_gate,1633,-9.49,-6.26,-4.33,-1.74,-0.11,1.40,4.25,5.82,6.90,-0.14
bvp_row_builder,func,typical,functional,branch,2855,-155.69,-14.55,-10.61,-4.01,-0.63,2.55,9.26,11.14,12.89,-0.95
bvp_row_builder,func,typical,scan_hop,all,9081,-17.71,-1.62,-0.54,-0.06,0.00,0.06,0.54,1.58,10.75,-0.00
bvp_row_builder,func,typical,scan_hop,leaf,8832,-3.41,-1.21,-0.46,-0.05,0.00,0.06,0.47,1.29,3.45,0.00
bvp_row_builder,func,typical,scan_hop,clock_gate,178,-6.37,-5.64,-3.65,-1.47,-0.27,0.79,3.70,7.01,10.75,-0.19
bvp_row_builder,func,typical,scan_hop,branch,71,-17.71,-11.22,-5.97,-1.30,0.10,1.59,3.76,7.35,9.80,-0.24
bvp_row_builder,func,typical,macro,all,1560,-44.28,-40.06,-37.95,-8.20,-3.76,3.84,33.95,35.33,35.73,-2.00
bvp_row_builder,func,typical,macro,branch,1560,-44.28,-40.06,-37.95,-8.20,-3.76,3.84,33.95,35.33,35.73,-2.00
bvp_row_builder,shift,fast,all,all,16299,-117.84,-15.61,-6.38,-0.32,0.00,0.19,5.24,11.42,25.23,-0.33
bvp_row_builder,shift,fast,all,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,all,leaf,9274,-3.61,-1.34,-0.56,-0.06,0.00,0.07,0.55,1.35,3.54,0.00
bvp_row_builder,shift,fast,all,clock_gate,1812,-9.67,-6.47,-4.46,-1.65,-0.09,1.44,4.58,6.45,10.98,-0.08
bvp_row_builder,shift,fast,all,branch,4621,-117.84,-29.17,-12.01,-4.92,-0.89,2.88,10.36,24.40,25.23,-1.13
bvp_row_builder,shift,fast,functional,all,5658,-117.84,-13.21,-7.76,-2.17,0.00,1.59,6.26,9.05,12.51,-0.50
bvp_row_builder,shift,fast,functional,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,functional,leaf,442,-1.74,-1.66,-1.17,-0.46,-0.05,0.29,1.04,1.37,2.08,-0.08
bvp_row_builder,shift,fast,functional,clock_gate,1634,-9.67,-6.53,-4.62,-1.68,-0.09,1.51,4.67,6.45,8.03,-0.08
bvp_row_builder,shift,fast,functional,branch,2990,-117.84,-15.17,-10.65,-3.83,-0.25,2.83,7.35,10.11,12.51,-0.89
bvp_row_builder,shift,fast,scan_hop,all,9081,-19.40,-1.67,-0.57,-0.06,0.00,0.07,0.57,1.63,10.98,-0.00
bvp_row_builder,shift,fast,scan_hop,leaf,8832,-3.61,-1.26,-0.48,-0.06,0.01,0.06,0.50,1.34,3.54,0.00
bvp_row_builder,shift,fast,scan_hop,clock_gate,178,-5.81,-5.29,-4.06,-1.45,-0.22,0.86,3.71,6.52,10.98,-0.16
bvp_row_builder,shift,fast,scan_hop,branch,71,-19.40,-10.68,-5.50,-1.29,0.21,1.20,3.12,5.70,6.89,-0.33
bvp_row_builder,shift,fast,macro,all,1560,-34.52,-29.72,-27.87,-6.82,-3.17,3.86,23.97,24.86,25.23,-1.64
bvp_row_builder,shift,fast,macro,branch,1560,-34.52,-29.72,-27.87,-6.82,-3.17,3.86,23.97,24.86,25.23,-1.64
bvp_row_builder,shift,slow,all,all,16273,-222.01,-17.59,-8.00,-0.39,0.00,0.15,5.70,17.89,54.81,-0.41
bvp_row_builder,shift,slow,all,self,594,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,all,leaf,9272,-3.28,-1.22,-0.50,-0.06,0.00,0.06,0.50,1.26,3.39,0.00
bvp_row_builder,shift,slow,all,clock_gate,1814,-10.52,-7.59,-4.72,-1.80,-0.07,1.61,4.04,5.41,11.04,-0.19
bvp_row_builder,shift,slow,all,branch,4593,-222.01,-56.61,-14.21,-5.80,-1.35,2.51,16.64,53.83,54.81,-1.36
bvp_row_builder,shift,slow,functional,all,5632,-222.01,-11.95,-8.35,-2.33,0.00,1.43,8.64,15.50,17.48,-0.50
bvp_row_builder,shift,slow,functional,self,594,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,functional,leaf,440,-1.56,-1.50,-1.04,-0.41,-0.06,0.25,0.94,1.29,1.99,-0.08
bvp_row_builder,shift,slow,functional,clock_gate,1636,-10.52,-7.61,-4.72,-1.81,-0.03,1.65,4.04,5.29,6.80,-0.19
bvp_row_builder,shift,slow,functional,branch,2962,-222.01,-12.88,-9.89,-4.51,-0.70,2.15,12.77,16.24,17.48,-0.83
bvp_row_builder,shift,slow,scan_hop,all,9081,-14.04,-1.71,-0.54,-0.06,0.00,0.06,0.53,1.60,15.10,-0.00
bvp_row_builder,shift,slow,scan_hop,leaf,8832,-3.28,-1.17,-0.45,-0.05,0.00,0.06,0.46,1.24,3.39,0.00
bvp_row_builder,shift,slow,scan_hop,clock_gate,178,-8.46,-7.33,-4.68,-1.63,-0.41,0.94,3.86,8.13,11.04,-0.24
bvp_row_builder,shift,slow,scan_hop,branch,71,-14.04,-13.21,-7.12,-1.98,-0.08,2.08,5.16,10.28,15.10,-0.08
bvp_row_builder,shift,slow,macro,all,1560,-62.38,-59.96,-55.26,-10.33,-3.57,3.86,51.43,54.45,54.81,-2.43
bvp_row_builder,shift,slow,macro,branch,1560,-62.38,-59.96,-55.26,-10.33,-3.57,3.86,51.43,54.45,54.81,-2.43
bvp_row_builder,shift,typical,all,all,16168,-155.69,-14.86,-7.49,-0.36,0.00,0.15,5.56,14.05,35.73,-0.38
bvp_row_builder,shift,typical,all,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,all,leaf,9279,-3.41,-1.26,-0.53,-0.06,0.00,0.06,0.52,1.30,3.45,0.00
bvp_row_builder,shift,typical,all,clock_gate,1811,-9.49,-6.24,-4.31,-1.71,-0.13,1.35,4.22,5.85,10.75,-0.15
bvp_row_builder,shift,typical,all,branch,4486,-155.69,-39.55,-12.53,-5.13,-1.22,2.65,12.56,34.82,35.73,-1.30
bvp_row_builder,shift,typical,functional,all,5527,-155.69,-12.73,-8.16,-2.12,0.00,1.31,7.10,10.73,12.89,-0.54
bvp_row_builder,shift,typical,functional,self,592,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,functional,leaf,447,-1.63,-1.57,-1.10,-0.44,-0.06,0.26,0.97,1.31,2.01,-0.08
bvp_row_builder,shift,typical,functional,clock_gate,1633,-9.49,-6.26,-4.33,-1.74,-0.11,1.40,4.25,5.82,6.90,-0.14
bvp_row_builder,shift,typical,functional,branch,2855,-155.69,-14.55,-10.61,-4.01,-0.63,2.55,9.26,11.14,12.89,-0.95
bvp_row_builder,shift,typical,scan_hop,all,9081,-17.71,-1.62,-0.54,-0.06,0.00,0.06,0.54,1.58,10.75,-0.00
bvp_row_builder,shift,typical,scan_hop,leaf,8832,-3.41,-1.21,-0.46,-0.05,0.00,0.06,0.47,1.29,3.45,0.00
bvp_row_builder,shift,typical,scan_hop,clock_gate,178,-6.37,-5.64,-3.65,-1.47,-0.27,0.79,3.70,7.01,10.75,-0.19
bvp_row_builder,shift,typical,scan_hop,branch,71,-17.71,-11.22,-5.97,-1.30,0.10,1.59,3.76,7.35,9.80,-0.24
bvp_row_builder,shift,typical,macro,all,1560,-44.28,-40.06,-37.95,-8.20,-3.76,3.84,33.95,35.33,35.73,-2.00
bvp_row_builder,shift,typical,macro,branch,1560,-44.28,-40.06,-37.95,-8.20,-3.76,3.84,33.95,35.33,35.73,-2.00
