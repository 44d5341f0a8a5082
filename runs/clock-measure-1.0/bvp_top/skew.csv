level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9656,-172.44,-149.80,-142.82,-19.75,-0.42,0.00,0.98,4.99,28.73,-22.74
bvp_top,func,fast,all,self,961,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,2076,-1.97,-1.03,-0.57,-0.16,-0.01,0.12,0.54,1.04,1.89,-0.01
bvp_top,func,fast,all,clock_gate,15,-1.18,-1.16,-1.09,-0.66,-0.16,0.63,0.81,0.83,0.84,-0.13
bvp_top,func,fast,all,branch,6604,-172.44,-152.15,-144.37,-28.12,-8.37,-0.18,1.46,6.15,28.73,-33.24
bvp_top,func,fast,functional,all,1822,-66.21,-1.59,-0.57,0.00,0.00,0.05,4.22,8.53,9.71,0.39
bvp_top,func,fast,functional,self,961,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,423,-1.44,-1.06,-0.62,-0.17,-0.01,0.10,0.40,1.03,1.14,-0.04
bvp_top,func,fast,functional,branch,438,-66.21,-5.84,-1.54,-0.05,0.85,3.36,8.21,9.38,9.71,1.68
bvp_top,func,fast,scan_hop,all,3105,-9.26,-3.24,-1.35,-0.29,-0.01,0.27,1.41,3.27,9.21,-0.00
bvp_top,func,fast,scan_hop,leaf,1653,-1.97,-0.94,-0.56,-0.15,0.00,0.14,0.57,1.04,1.89,-0.01
bvp_top,func,fast,scan_hop,clock_gate,15,-1.18,-1.16,-1.09,-0.66,-0.16,0.63,0.81,0.83,0.84,-0.13
bvp_top,func,fast,scan_hop,branch,1437,-9.26,-6.63,-2.12,-0.66,-0.02,0.65,2.11,7.45,9.21,0.01
bvp_top,func,fast,macro,all,4729,-172.44,-152.42,-147.49,-138.36,-19.75,-0.61,-0.18,-0.18,28.73,-46.58
bvp_top,func,fast,macro,branch,4729,-172.44,-152.42,-147.49,-138.36,-19.75,-0.61,-0.18,-0.18,28.73,-46.58
bvp_top,func,slow,all,all,9656,-309.47,-268.33,-260.13,-49.51,-0.13,0.22,2.62,3.95,55.21,-41.82
bvp_top,func,slow,all,self,946,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,2076,-1.75,-0.91,-0.51,-0.14,0.00,0.11,0.49,0.92,1.69,-0.01
bvp_top,func,slow,all,clock_gate,15,-0.91,-0.89,-0.80,-0.34,-0.03,0.14,0.78,0.84,0.85,-0.03
bvp_top,func,slow,all,branch,6619,-309.47,-268.60,-263.80,-52.59,-6.01,0.31,2.62,4.35,55.21,-61.01
bvp_top,func,slow,functional,all,1822,-111.85,-4.01,-0.86,0.00,0.00,0.01,3.29,5.46,6.14,0.14
bvp_top,func,slow,functional,self,946,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,423,-1.28,-0.94,-0.55,-0.15,-0.01,0.09,0.35,0.91,1.02,-0.04
bvp_top,func,slow,functional,branch,453,-111.85,-5.03,-3.92,-0.52,0.55,2.70,5.37,5.91,6.14,0.58
bvp_top,func,slow,scan_hop,all,3105,-9.47,-3.44,-1.41,-0.29,0.00,0.27,1.47,3.59,9.82,0.00
bvp_top,func,slow,scan_hop,leaf,1653,-1.75,-0.85,-0.49,-0.14,0.00,0.12,0.50,0.93,1.69,-0.00
bvp_top,func,slow,scan_hop,clock_gate,15,-0.91,-0.89,-0.80,-0.34,-0.03,0.14,0.78,0.84,0.85,-0.03
bvp_top,func,slow,scan_hop,branch,1437,-9.47,-4.03,-2.10,-0.73,-0.03,0.73,2.13,4.17,9.82,0.01
bvp_top,func,slow,macro,all,4729,-309.47,-268.84,-266.09,-253.83,-49.51,0.31,2.62,2.62,55.21,-85.45
bvp_top,func,slow,macro,branch,4729,-309.47,-268.84,-266.09,-253.83,-49.51,0.31,2.62,2.62,55.21,-85.45
bvp_top,func,typical,all,all,9656,-221.93,-192.38,-184.71,-30.06,-0.12,0.24,1.00,3.95,37.77,-29.63
bvp_top,func,typical,all,self,962,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,2075,-1.84,-0.96,-0.53,-0.15,0.00,0.12,0.51,0.97,1.77,-0.01
bvp_top,func,typical,all,clock_gate,15,-0.91,-0.89,-0.83,-0.62,-0.19,0.56,0.71,0.77,0.79,-0.09
bvp_top,func,typical,all,branch,6604,-221.93,-192.62,-185.53,-37.17,-7.99,0.28,1.46,4.40,37.77,-43.31
bvp_top,func,typical,functional,all,1822,-82.86,-1.49,-0.53,0.00,0.00,0.04,3.53,5.35,6.56,0.30
bvp_top,func,typical,functional,self,962,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,422,-1.33,-0.98,-0.58,-0.17,-0.01,0.09,0.37,0.95,1.06,-0.04
bvp_top,func,typical,functional,branch,438,-82.86,-2.85,-1.38,-0.04,0.89,2.94,5.30,6.14,6.56,1.28
bvp_top,func,typical,scan_hop,all,3105,-6.66,-2.94,-1.35,-0.30,0.00,0.27,1.40,3.20,6.33,0.00
bvp_top,func,typical,scan_hop,leaf,1653,-1.84,-0.89,-0.52,-0.14,0.00,0.13,0.53,0.98,1.77,-0.00
bvp_top,func,typical,scan_hop,clock_gate,15,-0.91,-0.89,-0.83,-0.62,-0.19,0.56,0.71,0.77,0.79,-0.09
bvp_top,func,typical,scan_hop,branch,1437,-6.66,-4.37,-2.01,-0.65,-0.02,0.65,2.04,4.37,6.33,0.01
bvp_top,func,typical,macro,all,4729,-221.93,-192.86,-191.17,-182.00,-30.06,0.28,0.60,0.60,37.77,-60.61
bvp_top,func,typical,macro,branch,4729,-221.93,-192.86,-191.17,-182.00,-30.06,0.28,0.60,0.60,37.77,-60.61
bvp_top,shift,fast,all,all,9656,-172.44,-149.80,-142.82,-19.75,-0.42,0.00,0.98,4.99,28.73,-22.74
bvp_top,shift,fast,all,self,961,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,2076,-1.97,-1.03,-0.57,-0.16,-0.01,0.12,0.54,1.04,1.89,-0.01
bvp_top,shift,fast,all,clock_gate,15,-1.18,-1.16,-1.09,-0.66,-0.16,0.63,0.81,0.83,0.84,-0.13
bvp_top,shift,fast,all,branch,6604,-172.44,-152.15,-144.37,-28.12,-8.37,-0.18,1.46,6.15,28.73,-33.24
bvp_top,shift,fast,functional,all,1822,-66.21,-1.59,-0.57,0.00,0.00,0.05,4.22,8.53,9.71,0.39
bvp_top,shift,fast,functional,self,961,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,423,-1.44,-1.06,-0.62,-0.17,-0.01,0.10,0.40,1.03,1.14,-0.04
bvp_top,shift,fast,functional,branch,438,-66.21,-5.84,-1.54,-0.05,0.85,3.36,8.21,9.38,9.71,1.68
bvp_top,shift,fast,scan_hop,all,3105,-9.26,-3.24,-1.35,-0.29,-0.01,0.27,1.41,3.27,9.21,-0.00
bvp_top,shift,fast,scan_hop,leaf,1653,-1.97,-0.94,-0.56,-0.15,0.00,0.14,0.57,1.04,1.89,-0.01
bvp_top,shift,fast,scan_hop,clock_gate,15,-1.18,-1.16,-1.09,-0.66,-0.16,0.63,0.81,0.83,0.84,-0.13
bvp_top,shift,fast,scan_hop,branch,1437,-9.26,-6.63,-2.12,-0.66,-0.02,0.65,2.11,7.45,9.21,0.01
bvp_top,shift,fast,macro,all,4729,-172.44,-152.42,-147.49,-138.36,-19.75,-0.61,-0.18,-0.18,28.73,-46.58
bvp_top,shift,fast,macro,branch,4729,-172.44,-152.42,-147.49,-138.36,-19.75,-0.61,-0.18,-0.18,28.73,-46.58
bvp_top,shift,slow,all,all,9656,-309.47,-268.33,-260.13,-49.51,-0.13,0.22,2.62,3.95,55.21,-41.82
bvp_top,shift,slow,all,self,946,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,2076,-1.75,-0.91,-0.51,-0.14,0.00,0.11,0.49,0.92,1.69,-0.01
bvp_top,shift,slow,all,clock_gate,15,-0.91,-0.89,-0.80,-0.34,-0.03,0.14,0.78,0.84,0.85,-0.03
bvp_top,shift,slow,all,branch,6619,-309.47,-268.60,-263.80,-52.59,-6.01,0.31,2.62,4.35,55.21,-61.01
bvp_top,shift,slow,functional,all,1822,-111.85,-4.01,-0.86,0.00,0.00,0.01,3.29,5.46,6.14,0.14
bvp_top,shift,slow,functional,self,946,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,423,-1.28,-0.94,-0.55,-0.15,-0.01,0.09,0.35,0.91,1.02,-0.04
bvp_top,shift,slow,functional,branch,453,-111.85,-5.03,-3.92,-0.52,0.55,2.70,5.37,5.91,6.14,0.58
bvp_top,shift,slow,scan_hop,all,3105,-9.47,-3.44,-1.41,-0.29,0.00,0.27,1.47,3.59,9.82,0.00
bvp_top,shift,slow,scan_hop,leaf,1653,-1.75,-0.85,-0.49,-0.14,0.00,0.12,0.50,0.93,1.69,-0.00
bvp_top,shift,slow,scan_hop,clock_gate,15,-0.91,-0.89,-0.80,-0.34,-0.03,0.14,0.78,0.84,0.85,-0.03
bvp_top,shift,slow,scan_hop,branch,1437,-9.47,-4.03,-2.10,-0.73,-0.03,0.73,2.13,4.17,9.82,0.01
bvp_top,shift,slow,macro,all,4729,-309.47,-268.84,-266.09,-253.83,-49.51,0.31,2.62,2.62,55.21,-85.45
bvp_top,shift,slow,macro,branch,4729,-309.47,-268.84,-266.09,-253.83,-49.51,0.31,2.62,2.62,55.21,-85.45
bvp_top,shift,typical,all,all,9656,-221.93,-192.38,-184.71,-30.06,-0.12,0.24,1.00,3.95,37.77,-29.63
bvp_top,shift,typical,all,self,962,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,2075,-1.84,-0.96,-0.53,-0.15,0.00,0.12,0.51,0.97,1.77,-0.01
bvp_top,shift,typical,all,clock_gate,15,-0.91,-0.89,-0.83,-0.62,-0.19,0.56,0.71,0.77,0.79,-0.09
bvp_top,shift,typical,all,branch,6604,-221.93,-192.62,-185.53,-37.17,-7.99,0.28,1.46,4.40,37.77,-43.31
bvp_top,shift,typical,functional,all,1822,-82.86,-1.49,-0.53,0.00,0.00,0.04,3.53,5.35,6.56,0.30
bvp_top,shift,typical,functional,self,962,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,422,-1.33,-0.98,-0.58,-0.17,-0.01,0.09,0.37,0.95,1.06,-0.04
bvp_top,shift,typical,functional,branch,438,-82.86,-2.85,-1.38,-0.04,0.89,2.94,5.30,6.14,6.56,1.28
bvp_top,shift,typical,scan_hop,all,3105,-6.66,-2.94,-1.35,-0.30,0.00,0.27,1.40,3.20,6.33,0.00
bvp_top,shift,typical,scan_hop,leaf,1653,-1.84,-0.89,-0.52,-0.14,0.00,0.13,0.53,0.98,1.77,-0.00
bvp_top,shift,typical,scan_hop,clock_gate,15,-0.91,-0.89,-0.83,-0.62,-0.19,0.56,0.71,0.77,0.79,-0.09
bvp_top,shift,typical,scan_hop,branch,1437,-6.66,-4.37,-2.01,-0.65,-0.02,0.65,2.04,4.37,6.33,0.01
bvp_top,shift,typical,macro,all,4729,-221.93,-192.86,-191.17,-182.00,-30.06,0.28,0.60,0.60,37.77,-60.61
bvp_top,shift,typical,macro,branch,4729,-221.93,-192.86,-191.17,-182.00,-30.06,0.28,0.60,0.60,37.77,-60.61
