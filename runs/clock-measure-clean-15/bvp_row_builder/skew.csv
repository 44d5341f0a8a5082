level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_row_builder,func,fast,all,all,18548,-125.05,-17.00,-8.02,-0.24,0.01,0.29,6.94,14.55,34.63,0.02
bvp_row_builder,func,fast,all,self,585,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,all,leaf,10689,-4.21,-1.25,-0.55,-0.08,0.01,0.09,0.52,1.32,3.23,-0.00
bvp_row_builder,func,fast,all,clock_gate,2055,-14.84,-11.29,-8.47,-1.93,-0.22,1.35,4.76,6.89,9.83,-0.55
bvp_row_builder,func,fast,all,branch,5219,-125.05,-30.02,-14.47,-3.86,0.77,5.42,13.27,33.24,34.63,0.29
bvp_row_builder,func,fast,functional,all,6279,-125.05,-16.74,-9.75,-1.60,0.00,2.70,9.85,14.60,18.10,0.28
bvp_row_builder,func,fast,functional,self,585,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,fast,functional,leaf,387,-2.04,-1.37,-1.04,-0.47,-0.07,0.24,0.82,1.07,1.96,-0.12
bvp_row_builder,func,fast,functional,clock_gate,1733,-14.84,-11.37,-9.17,-2.05,-0.26,1.36,4.95,7.10,9.83,-0.63
bvp_row_builder,func,fast,functional,branch,3574,-125.05,-17.80,-11.67,-2.22,1.03,4.80,11.86,15.28,18.10,0.81
bvp_row_builder,func,fast,scan_hop,all,10709,-11.93,-1.88,-0.60,-0.08,0.01,0.09,0.60,1.96,9.76,-0.00
bvp_row_builder,func,fast,scan_hop,leaf,10302,-4.21,-1.22,-0.51,-0.08,0.01,0.08,0.49,1.33,3.23,0.00
bvp_row_builder,func,fast,scan_hop,clock_gate,322,-11.15,-6.74,-4.84,-1.26,-0.06,1.27,3.71,5.16,9.55,-0.11
bvp_row_builder,func,fast,scan_hop,branch,85,-11.93,-10.75,-7.23,-0.93,-0.05,0.93,7.66,9.52,9.76,-0.06
bvp_row_builder,func,fast,macro,all,1560,-40.10,-31.38,-28.59,-8.39,-0.19,6.20,32.93,33.87,34.63,-0.88
bvp_row_builder,func,fast,macro,branch,1560,-40.10,-31.38,-28.59,-8.39,-0.19,6.20,32.93,33.87,34.63,-0.88
bvp_row_builder,func,slow,all,all,17677,-241.52,-19.22,-10.38,-0.25,0.00,0.19,7.21,23.82,74.61,-0.27
bvp_row_builder,func,slow,all,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,all,leaf,10686,-4.56,-1.15,-0.51,-0.08,0.01,0.08,0.47,1.24,2.99,-0.00
bvp_row_builder,func,slow,all,clock_gate,2024,-12.72,-11.27,-7.74,-1.99,-0.17,1.58,6.03,7.45,11.64,-0.24
bvp_row_builder,func,slow,all,branch,4389,-241.52,-73.54,-17.89,-7.70,-0.35,6.07,21.77,73.57,74.61,-0.99
bvp_row_builder,func,slow,functional,all,5408,-241.52,-15.46,-9.35,-2.16,0.00,1.94,8.32,24.30,27.94,-0.06
bvp_row_builder,func,slow,functional,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,slow,functional,leaf,384,-1.88,-1.29,-0.99,-0.46,-0.09,0.19,0.74,0.97,1.75,-0.14
bvp_row_builder,func,slow,functional,clock_gate,1702,-12.72,-11.52,-8.03,-2.10,-0.18,1.63,6.07,7.45,11.64,-0.27
bvp_row_builder,func,slow,functional,branch,2744,-241.52,-16.85,-10.95,-4.07,-0.18,4.45,18.57,25.53,27.94,0.07
bvp_row_builder,func,slow,scan_hop,all,10709,-17.89,-1.90,-0.56,-0.08,0.01,0.08,0.56,1.96,21.72,-0.00
bvp_row_builder,func,slow,scan_hop,leaf,10302,-4.56,-1.13,-0.47,-0.07,0.01,0.08,0.45,1.26,2.99,0.00
bvp_row_builder,func,slow,scan_hop,clock_gate,322,-10.97,-9.02,-6.07,-1.29,-0.05,1.38,5.27,7.24,9.24,-0.12
bvp_row_builder,func,slow,scan_hop,branch,85,-17.89,-17.67,-11.23,-0.97,-0.09,1.39,9.69,18.44,21.72,-0.11
bvp_row_builder,func,slow,macro,all,1560,-90.84,-73.83,-67.23,-13.15,-6.14,8.08,73.30,73.95,74.61,-2.88
bvp_row_builder,func,slow,macro,branch,1560,-90.84,-73.83,-67.23,-13.15,-6.14,8.08,73.30,73.95,74.61,-2.88
bvp_row_builder,func,typical,all,all,18179,-167.56,-16.62,-8.97,-0.25,0.00,0.23,6.77,16.63,48.72,-0.10
bvp_row_builder,func,typical,all,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,all,leaf,10689,-4.38,-1.18,-0.53,-0.08,0.01,0.08,0.49,1.27,3.08,-0.00
bvp_row_builder,func,typical,all,clock_gate,2044,-13.13,-11.34,-7.33,-2.00,-0.19,1.43,4.70,6.67,9.38,-0.46
bvp_row_builder,func,typical,all,branch,4868,-167.56,-45.40,-15.81,-4.87,0.19,5.57,16.12,47.45,48.72,-0.18
bvp_row_builder,func,typical,functional,all,5910,-167.56,-16.20,-8.32,-1.91,0.00,2.41,9.13,16.65,21.91,0.12
bvp_row_builder,func,typical,functional,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,func,typical,functional,leaf,387,-1.95,-1.31,-0.98,-0.45,-0.09,0.21,0.78,1.01,1.84,-0.12
bvp_row_builder,func,typical,functional,clock_gate,1722,-13.13,-11.46,-7.73,-2.10,-0.20,1.47,4.85,6.71,9.18,-0.52
bvp_row_builder,func,typical,functional,branch,3223,-167.56,-16.84,-10.36,-2.72,0.42,4.38,12.16,18.64,21.91,0.51
bvp_row_builder,func,typical,scan_hop,all,10709,-14.03,-1.88,-0.57,-0.08,0.01,0.08,0.58,1.93,13.93,-0.00
bvp_row_builder,func,typical,scan_hop,leaf,10302,-4.38,-1.17,-0.48,-0.07,0.01,0.08,0.47,1.29,3.08,0.00
bvp_row_builder,func,typical,scan_hop,clock_gate,322,-11.10,-6.71,-5.06,-1.25,-0.05,1.27,3.94,6.29,9.38,-0.12
bvp_row_builder,func,typical,scan_hop,branch,85,-14.03,-12.32,-8.65,-0.91,-0.06,1.04,7.84,11.89,13.93,-0.07
bvp_row_builder,func,typical,macro,all,1560,-58.20,-46.24,-42.04,-10.37,-2.20,6.78,47.19,47.90,48.72,-1.60
bvp_row_builder,func,typical,macro,branch,1560,-58.20,-46.24,-42.04,-10.37,-2.20,6.78,47.19,47.90,48.72,-1.60
bvp_row_builder,shift,fast,all,all,18548,-125.05,-17.00,-8.02,-0.24,0.01,0.29,6.94,14.55,34.63,0.02
bvp_row_builder,shift,fast,all,self,585,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,all,leaf,10689,-4.21,-1.25,-0.55,-0.08,0.01,0.09,0.52,1.32,3.23,-0.00
bvp_row_builder,shift,fast,all,clock_gate,2055,-14.84,-11.29,-8.47,-1.93,-0.22,1.35,4.76,6.89,9.83,-0.55
bvp_row_builder,shift,fast,all,branch,5219,-125.05,-30.02,-14.47,-3.86,0.77,5.42,13.27,33.24,34.63,0.29
bvp_row_builder,shift,fast,functional,all,6279,-125.05,-16.74,-9.75,-1.60,0.00,2.70,9.85,14.60,18.10,0.28
bvp_row_builder,shift,fast,functional,self,585,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,fast,functional,leaf,387,-2.04,-1.37,-1.04,-0.47,-0.07,0.24,0.82,1.07,1.96,-0.12
bvp_row_builder,shift,fast,functional,clock_gate,1733,-14.84,-11.37,-9.17,-2.05,-0.26,1.36,4.95,7.10,9.83,-0.63
bvp_row_builder,shift,fast,functional,branch,3574,-125.05,-17.80,-11.67,-2.22,1.03,4.80,11.86,15.28,18.10,0.81
bvp_row_builder,shift,fast,scan_hop,all,10709,-11.93,-1.88,-0.60,-0.08,0.01,0.09,0.60,1.96,9.76,-0.00
bvp_row_builder,shift,fast,scan_hop,leaf,10302,-4.21,-1.22,-0.51,-0.08,0.01,0.08,0.49,1.33,3.23,0.00
bvp_row_builder,shift,fast,scan_hop,clock_gate,322,-11.15,-6.74,-4.84,-1.26,-0.06,1.27,3.71,5.16,9.55,-0.11
bvp_row_builder,shift,fast,scan_hop,branch,85,-11.93,-10.75,-7.23,-0.93,-0.05,0.93,7.66,9.52,9.76,-0.06
bvp_row_builder,shift,fast,macro,all,1560,-40.10,-31.38,-28.59,-8.39,-0.19,6.20,32.93,33.87,34.63,-0.88
bvp_row_builder,shift,fast,macro,branch,1560,-40.10,-31.38,-28.59,-8.39,-0.19,6.20,32.93,33.87,34.63,-0.88
bvp_row_builder,shift,slow,all,all,17677,-241.52,-19.22,-10.38,-0.25,0.00,0.19,7.21,23.82,74.61,-0.27
bvp_row_builder,shift,slow,all,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,all,leaf,10686,-4.56,-1.15,-0.51,-0.08,0.01,0.08,0.47,1.24,2.99,-0.00
bvp_row_builder,shift,slow,all,clock_gate,2024,-12.72,-11.27,-7.74,-1.99,-0.17,1.58,6.03,7.45,11.64,-0.24
bvp_row_builder,shift,slow,all,branch,4389,-241.52,-73.54,-17.89,-7.70,-0.35,6.07,21.77,73.57,74.61,-0.99
bvp_row_builder,shift,slow,functional,all,5408,-241.52,-15.46,-9.35,-2.16,0.00,1.94,8.32,24.30,27.94,-0.06
bvp_row_builder,shift,slow,functional,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,slow,functional,leaf,384,-1.88,-1.29,-0.99,-0.46,-0.09,0.19,0.74,0.97,1.75,-0.14
bvp_row_builder,shift,slow,functional,clock_gate,1702,-12.72,-11.52,-8.03,-2.10,-0.18,1.63,6.07,7.45,11.64,-0.27
bvp_row_builder,shift,slow,functional,branch,2744,-241.52,-16.85,-10.95,-4.07,-0.18,4.45,18.57,25.53,27.94,0.07
bvp_row_builder,shift,slow,scan_hop,all,10709,-17.89,-1.90,-0.56,-0.08,0.01,0.08,0.56,1.96,21.72,-0.00
bvp_row_builder,shift,slow,scan_hop,leaf,10302,-4.56,-1.13,-0.47,-0.07,0.01,0.08,0.45,1.26,2.99,0.00
bvp_row_builder,shift,slow,scan_hop,clock_gate,322,-10.97,-9.02,-6.07,-1.29,-0.05,1.38,5.27,7.24,9.24,-0.12
bvp_row_builder,shift,slow,scan_hop,branch,85,-17.89,-17.67,-11.23,-0.97,-0.09,1.39,9.69,18.44,21.72,-0.11
bvp_row_builder,shift,slow,macro,all,1560,-90.84,-73.83,-67.23,-13.15,-6.14,8.08,73.30,73.95,74.61,-2.88
bvp_row_builder,shift,slow,macro,branch,1560,-90.84,-73.83,-67.23,-13.15,-6.14,8.08,73.30,73.95,74.61,-2.88
bvp_row_builder,shift,typical,all,all,18179,-167.56,-16.62,-8.97,-0.25,0.00,0.23,6.77,16.63,48.72,-0.10
bvp_row_builder,shift,typical,all,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,all,leaf,10689,-4.38,-1.18,-0.53,-0.08,0.01,0.08,0.49,1.27,3.08,-0.00
bvp_row_builder,shift,typical,all,clock_gate,2044,-13.13,-11.34,-7.33,-2.00,-0.19,1.43,4.70,6.67,9.38,-0.46
bvp_row_builder,shift,typical,all,branch,4868,-167.56,-45.40,-15.81,-4.87,0.19,5.57,16.12,47.45,48.72,-0.18
bvp_row_builder,shift,typical,functional,all,5910,-167.56,-16.20,-8.32,-1.91,0.00,2.41,9.13,16.65,21.91,0.12
bvp_row_builder,shift,typical,functional,self,578,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_row_builder,shift,typical,functional,leaf,387,-1.95,-1.31,-0.98,-0.45,-0.09,0.21,0.78,1.01,1.84,-0.12
bvp_row_builder,shift,typical,functional,clock_gate,1722,-13.13,-11.46,-7.73,-2.10,-0.20,1.47,4.85,6.71,9.18,-0.52
bvp_row_builder,shift,typical,functional,branch,3223,-167.56,-16.84,-10.36,-2.72,0.42,4.38,12.16,18.64,21.91,0.51
bvp_row_builder,shift,typical,scan_hop,all,10709,-14.03,-1.88,-0.57,-0.08,0.01,0.08,0.58,1.93,13.93,-0.00
bvp_row_builder,shift,typical,scan_hop,leaf,10302,-4.38,-1.17,-0.48,-0.07,0.01,0.08,0.47,1.29,3.08,0.00
bvp_row_builder,shift,typical,scan_hop,clock_gate,322,-11.10,-6.71,-5.06,-1.25,-0.05,1.27,3.94,6.29,9.38,-0.12
bvp_row_builder,shift,typical,scan_hop,branch,85,-14.03,-12.32,-8.65,-0.91,-0.06,1.04,7.84,11.89,13.93,-0.07
bvp_row_builder,shift,typical,macro,all,1560,-58.20,-46.24,-42.04,-10.37,-2.20,6.78,47.19,47.90,48.72,-1.60
bvp_row_builder,shift,typical,macro,branch,1560,-58.20,-46.24,-42.04,-10.37,-2.20,6.78,47.19,47.90,48.72,-1.60
