level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9656,-168.49,-142.53,-141.50,-26.16,-0.20,0.01,6.32,6.32,32.48,-22.37
bvp_top,func,fast,all,self,983,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3441,-2.14,-0.82,-0.44,-0.08,0.00,0.08,0.42,0.84,2.39,-0.00
bvp_top,func,fast,all,clock_gate,7,-0.30,-0.29,-0.26,-0.05,0.16,0.53,1.41,1.60,1.65,0.35
bvp_top,func,fast,all,branch,5225,-168.49,-142.75,-142.05,-32.48,-25.57,-2.75,6.32,6.32,32.48,-41.34
bvp_top,func,fast,functional,all,1822,-60.22,-7.22,-4.77,-0.01,0.00,0.00,0.56,1.40,3.40,-0.40
bvp_top,func,fast,functional,self,983,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,447,-0.95,-0.73,-0.50,-0.13,0.00,0.11,0.44,0.92,1.89,-0.01
bvp_top,func,fast,functional,branch,392,-60.22,-7.78,-7.20,-3.98,-0.46,0.30,1.26,2.14,3.40,-1.84
bvp_top,func,fast,scan_hop,all,3105,-7.00,-0.94,-0.44,-0.08,0.00,0.08,0.44,0.90,3.40,-0.00
bvp_top,func,fast,scan_hop,leaf,2994,-2.14,-0.82,-0.42,-0.08,0.00,0.08,0.40,0.84,2.39,-0.00
bvp_top,func,fast,scan_hop,clock_gate,7,-0.30,-0.29,-0.26,-0.05,0.16,0.53,1.41,1.60,1.65,0.35
bvp_top,func,fast,scan_hop,branch,104,-7.00,-1.77,-1.34,-0.43,0.05,0.41,1.05,1.54,3.40,-0.06
bvp_top,func,fast,macro,all,4729,-168.49,-142.78,-142.11,-128.03,-26.16,-2.75,6.32,6.32,32.48,-45.52
bvp_top,func,fast,macro,branch,4729,-168.49,-142.78,-142.11,-128.03,-26.16,-2.75,6.32,6.32,32.48,-45.52
bvp_top,func,slow,all,all,9656,-304.91,-263.19,-253.28,-55.54,-0.03,0.08,8.33,14.63,60.62,-41.33
bvp_top,func,slow,all,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3440,-1.93,-0.73,-0.39,-0.07,0.00,0.07,0.37,0.75,2.16,-0.00
bvp_top,func,slow,all,clock_gate,7,-0.64,-0.60,-0.44,0.06,0.27,0.91,1.17,1.21,1.22,0.40
bvp_top,func,slow,all,branch,5242,-304.91,-264.74,-256.75,-60.62,-52.01,0.28,8.33,16.12,60.62,-76.14
bvp_top,func,slow,functional,all,1822,-117.15,-2.34,-0.53,0.00,0.00,0.04,14.69,16.88,17.62,0.94
bvp_top,func,slow,functional,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,446,-0.84,-0.66,-0.44,-0.12,0.00,0.10,0.39,0.82,1.70,-0.01
bvp_top,func,slow,functional,branch,409,-117.15,-3.50,-2.11,-0.19,0.78,14.17,16.81,17.35,17.62,4.20
bvp_top,func,slow,scan_hop,all,3105,-2.41,-0.86,-0.42,-0.07,0.00,0.07,0.40,0.86,11.14,0.00
bvp_top,func,slow,scan_hop,leaf,2994,-1.93,-0.73,-0.37,-0.07,0.00,0.07,0.36,0.73,2.16,-0.00
bvp_top,func,slow,scan_hop,clock_gate,7,-0.64,-0.60,-0.44,0.06,0.27,0.91,1.17,1.21,1.22,0.40
bvp_top,func,slow,scan_hop,branch,104,-2.41,-2.28,-1.65,-0.56,0.00,0.60,1.62,5.36,11.14,0.13
bvp_top,func,slow,macro,all,4729,-304.91,-264.82,-257.18,-240.22,-55.54,0.28,8.33,8.33,60.62,-84.76
bvp_top,func,slow,macro,branch,4729,-304.91,-264.82,-257.18,-240.22,-55.54,0.28,8.33,8.33,60.62,-84.76
bvp_top,func,typical,all,all,9656,-218.33,-183.06,-182.08,-36.35,-0.15,0.02,6.76,6.76,42.26,-29.29
bvp_top,func,typical,all,self,975,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3441,-2.00,-0.76,-0.41,-0.08,0.00,0.08,0.38,0.78,2.25,-0.00
bvp_top,func,typical,all,clock_gate,7,-0.42,-0.40,-0.30,0.05,0.24,0.58,1.20,1.38,1.42,0.36
bvp_top,func,typical,all,branch,5233,-218.33,-183.31,-182.53,-42.26,-35.50,-2.12,6.76,6.76,42.26,-54.05
bvp_top,func,typical,functional,all,1822,-80.77,-2.06,-0.57,0.00,0.00,0.02,1.31,2.49,3.52,0.05
bvp_top,func,typical,functional,self,975,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,447,-0.88,-0.69,-0.46,-0.12,0.01,0.11,0.41,0.86,1.77,-0.01
bvp_top,func,typical,functional,branch,400,-80.77,-2.83,-1.94,-0.42,0.51,1.21,2.47,3.04,3.52,0.23
bvp_top,func,typical,scan_hop,all,3105,-2.00,-0.85,-0.43,-0.08,0.00,0.08,0.42,0.86,4.08,0.00
bvp_top,func,typical,scan_hop,leaf,2994,-2.00,-0.76,-0.39,-0.07,0.00,0.07,0.38,0.78,2.25,-0.00
bvp_top,func,typical,scan_hop,clock_gate,7,-0.42,-0.40,-0.30,0.05,0.24,0.58,1.20,1.38,1.42,0.36
bvp_top,func,typical,scan_hop,branch,104,-1.59,-1.55,-1.22,-0.53,0.02,0.37,1.26,1.63,4.08,0.00
bvp_top,func,typical,macro,all,4729,-218.33,-183.36,-182.61,-173.30,-36.35,-2.12,6.76,6.76,42.26,-59.83
bvp_top,func,typical,macro,branch,4729,-218.33,-183.36,-182.61,-173.30,-36.35,-2.12,6.76,6.76,42.26,-59.83
bvp_top,shift,fast,all,all,9656,-168.49,-142.53,-141.50,-26.16,-0.20,0.01,6.32,6.32,32.48,-22.37
bvp_top,shift,fast,all,self,983,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3441,-2.14,-0.82,-0.44,-0.08,0.00,0.08,0.42,0.84,2.39,-0.00
bvp_top,shift,fast,all,clock_gate,7,-0.30,-0.29,-0.26,-0.05,0.16,0.53,1.41,1.60,1.65,0.35
bvp_top,shift,fast,all,branch,5225,-168.49,-142.75,-142.05,-32.48,-25.57,-2.75,6.32,6.32,32.48,-41.34
bvp_top,shift,fast,functional,all,1822,-60.22,-7.22,-4.77,-0.01,0.00,0.00,0.56,1.40,3.40,-0.40
bvp_top,shift,fast,functional,self,983,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,447,-0.95,-0.73,-0.50,-0.13,0.00,0.11,0.44,0.92,1.89,-0.01
bvp_top,shift,fast,functional,branch,392,-60.22,-7.78,-7.20,-3.98,-0.46,0.30,1.26,2.14,3.40,-1.84
bvp_top,shift,fast,scan_hop,all,3105,-7.00,-0.94,-0.44,-0.08,0.00,0.08,0.44,0.90,3.40,-0.00
bvp_top,shift,fast,scan_hop,leaf,2994,-2.14,-0.82,-0.42,-0.08,0.00,0.08,0.40,0.84,2.39,-0.00
bvp_top,shift,fast,scan_hop,clock_gate,7,-0.30,-0.29,-0.26,-0.05,0.16,0.53,1.41,1.60,1.65,0.35
bvp_top,shift,fast,scan_hop,branch,104,-7.00,-1.77,-1.34,-0.43,0.05,0.41,1.05,1.54,3.40,-0.06
bvp_top,shift,fast,macro,all,4729,-168.49,-142.78,-142.11,-128.03,-26.16,-2.75,6.32,6.32,32.48,-45.52
bvp_top,shift,fast,macro,branch,4729,-168.49,-142.78,-142.11,-128.03,-26.16,-2.75,6.32,6.32,32.48,-45.52
bvp_top,shift,slow,all,all,9656,-304.91,-263.19,-253.28,-55.54,-0.03,0.08,8.33,14.63,60.62,-41.33
bvp_top,shift,slow,all,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3440,-1.93,-0.73,-0.39,-0.07,0.00,0.07,0.37,0.75,2.16,-0.00
bvp_top,shift,slow,all,clock_gate,7,-0.64,-0.60,-0.44,0.06,0.27,0.91,1.17,1.21,1.22,0.40
bvp_top,shift,slow,all,branch,5242,-304.91,-264.74,-256.75,-60.62,-52.01,0.28,8.33,16.12,60.62,-76.14
bvp_top,shift,slow,functional,all,1822,-117.15,-2.34,-0.53,0.00,0.00,0.04,14.69,16.88,17.62,0.94
bvp_top,shift,slow,functional,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,446,-0.84,-0.66,-0.44,-0.12,0.00,0.10,0.39,0.82,1.70,-0.01
bvp_top,shift,slow,functional,branch,409,-117.15,-3.50,-2.11,-0.19,0.78,14.17,16.81,17.35,17.62,4.20
bvp_top,shift,slow,scan_hop,all,3105,-2.41,-0.86,-0.42,-0.07,0.00,0.07,0.40,0.86,11.14,0.00
bvp_top,shift,slow,scan_hop,leaf,2994,-1.93,-0.73,-0.37,-0.07,0.00,0.07,0.36,0.73,2.16,-0.00
bvp_top,shift,slow,scan_hop,clock_gate,7,-0.64,-0.60,-0.44,0.06,0.27,0.91,1.17,1.21,1.22,0.40
bvp_top,shift,slow,scan_hop,branch,104,-2.41,-2.28,-1.65,-0.56,0.00,0.60,1.62,5.36,11.14,0.13
bvp_top,shift,slow,macro,all,4729,-304.91,-264.82,-257.18,-240.22,-55.54,0.28,8.33,8.33,60.62,-84.76
bvp_top,shift,slow,macro,branch,4729,-304.91,-264.82,-257.18,-240.22,-55.54,0.28,8.33,8.33,60.62,-84.76
bvp_top,shift,typical,all,all,9656,-218.33,-183.06,-182.08,-36.35,-0.15,0.02,6.76,6.76,42.26,-29.29
bvp_top,shift,typical,all,self,975,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3441,-2.00,-0.76,-0.41,-0.08,0.00,0.08,0.38,0.78,2.25,-0.00
bvp_top,shift,typical,all,clock_gate,7,-0.42,-0.40,-0.30,0.05,0.24,0.58,1.20,1.38,1.42,0.36
bvp_top,shift,typical,all,branch,5233,-218.33,-183.31,-182.53,-42.26,-35.50,-2.12,6.76,6.76,42.26,-54.05
bvp_top,shift,typical,functional,all,1822,-80.77,-2.06,-0.57,0.00,0.00,0.02,1.31,2.49,3.52,0.05
bvp_top,shift,typical,functional,self,975,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,447,-0.88,-0.69,-0.46,-0.12,0.01,0.11,0.41,0.86,1.77,-0.01
bvp_top,shift,typical,functional,branch,400,-80.77,-2.83,-1.94,-0.42,0.51,1.21,2.47,3.04,3.52,0.23
bvp_top,shift,typical,scan_hop,all,3105,-2.00,-0.85,-0.43,-0.08,0.00,0.08,0.42,0.86,4.08,0.00
bvp_top,shift,typical,scan_hop,leaf,2994,-2.00,-0.76,-0.39,-0.07,0.00,0.07,0.38,0.78,2.25,-0.00
bvp_top,shift,typical,scan_hop,clock_gate,7,-0.42,-0.40,-0.30,0.05,0.24,0.58,1.20,1.38,1.42,0.36
bvp_top,shift,typical,scan_hop,branch,104,-1.59,-1.55,-1.22,-0.53,0.02,0.37,1.26,1.63,4.08,0.00
bvp_top,shift,typical,macro,all,4729,-218.33,-183.36,-182.61,-173.30,-36.35,-2.12,6.76,6.76,42.26,-59.83
bvp_top,shift,typical,macro,branch,4729,-218.33,-183.36,-182.61,-173.30,-36.35,-2.12,6.76,6.76,42.26,-59.83
