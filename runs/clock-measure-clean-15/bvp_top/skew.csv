level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9666,-174.12,-158.03,-155.14,-19.21,-0.05,0.06,4.08,4.08,20.85,-22.67
bvp_top,func,fast,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3461,-1.90,-0.86,-0.44,-0.08,0.00,0.08,0.36,0.79,1.65,-0.01
bvp_top,func,fast,all,clock_gate,7,-1.35,-1.31,-1.14,-0.56,0.44,1.15,1.88,2.06,2.11,0.34
bvp_top,func,fast,all,branch,5235,-174.12,-158.94,-155.62,-20.85,-15.42,1.35,4.08,4.08,20.85,-41.86
bvp_top,func,fast,functional,all,1827,-56.82,-3.16,-1.92,-0.05,0.00,0.00,0.65,1.88,3.47,-0.19
bvp_top,func,fast,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,463,-1.34,-0.87,-0.61,-0.16,-0.01,0.11,0.35,0.55,0.76,-0.05
bvp_top,func,fast,functional,branch,401,-56.82,-4.44,-3.14,-1.87,-0.67,0.36,1.81,3.10,3.47,-0.82
bvp_top,func,fast,scan_hop,all,3110,-2.48,-1.09,-0.47,-0.07,0.00,0.08,0.43,0.96,2.52,0.00
bvp_top,func,fast,scan_hop,leaf,2998,-1.90,-0.86,-0.41,-0.07,0.00,0.07,0.37,0.82,1.65,-0.00
bvp_top,func,fast,scan_hop,clock_gate,7,-1.35,-1.31,-1.14,-0.56,0.44,1.15,1.88,2.06,2.11,0.34
bvp_top,func,fast,scan_hop,branch,105,-2.48,-2.01,-1.31,-0.55,-0.05,0.49,1.58,2.11,2.52,-0.01
bvp_top,func,fast,macro,all,4729,-174.12,-159.08,-155.74,-151.82,-19.21,1.35,4.08,4.08,20.85,-46.27
bvp_top,func,fast,macro,branch,4729,-174.12,-159.08,-155.74,-151.82,-19.21,1.35,4.08,4.08,20.85,-46.27
bvp_top,func,slow,all,all,9666,-310.89,-284.37,-283.13,-28.23,-0.04,0.07,2.68,2.68,31.10,-40.62
bvp_top,func,slow,all,self,951,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3461,-1.70,-0.76,-0.39,-0.07,0.00,0.07,0.32,0.70,1.48,-0.01
bvp_top,func,slow,all,clock_gate,7,-2.14,-2.07,-1.80,-0.75,0.11,1.20,2.51,2.95,3.06,0.28
bvp_top,func,slow,all,branch,5247,-310.89,-284.76,-283.73,-31.10,-27.60,0.82,2.68,2.68,31.10,-74.82
bvp_top,func,slow,functional,all,1827,-113.47,-2.21,-0.74,0.00,0.00,0.00,1.68,3.16,4.59,0.04
bvp_top,func,slow,functional,self,951,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,463,-1.19,-0.76,-0.53,-0.15,-0.01,0.09,0.31,0.49,0.68,-0.04
bvp_top,func,slow,functional,branch,413,-113.47,-3.41,-2.13,-0.56,0.47,1.57,3.06,4.09,4.59,0.22
bvp_top,func,slow,scan_hop,all,3110,-3.19,-1.14,-0.43,-0.06,0.00,0.07,0.38,0.95,3.06,-0.00
bvp_top,func,slow,scan_hop,leaf,2998,-1.70,-0.76,-0.37,-0.06,0.00,0.07,0.33,0.74,1.48,-0.00
bvp_top,func,slow,scan_hop,clock_gate,7,-2.14,-2.07,-1.80,-0.75,0.11,1.20,2.51,2.95,3.06,0.28
bvp_top,func,slow,scan_hop,branch,105,-3.19,-3.04,-1.97,-0.63,-0.14,0.54,2.22,2.63,2.83,-0.05
bvp_top,func,slow,macro,all,4729,-310.89,-284.79,-283.82,-279.15,-28.23,0.82,2.68,2.68,31.10,-83.03
bvp_top,func,slow,macro,branch,4729,-310.89,-284.79,-283.82,-279.15,-28.23,0.82,2.68,2.68,31.10,-83.03
bvp_top,func,typical,all,all,9666,-224.41,-203.68,-202.08,-22.51,-0.05,0.06,2.70,2.70,23.48,-29.28
bvp_top,func,typical,all,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3460,-1.78,-0.80,-0.41,-0.07,0.00,0.07,0.34,0.74,1.55,-0.01
bvp_top,func,typical,all,clock_gate,7,-1.61,-1.55,-1.33,-0.61,0.30,1.15,2.07,2.34,2.41,0.31
bvp_top,func,typical,all,branch,5242,-224.41,-204.42,-202.70,-23.48,-20.68,0.10,2.70,2.70,23.48,-53.99
bvp_top,func,typical,functional,all,1827,-77.24,-2.26,-1.11,-0.02,0.00,0.00,0.75,2.20,3.79,-0.10
bvp_top,func,typical,functional,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,462,-1.25,-0.81,-0.56,-0.15,-0.01,0.10,0.33,0.51,0.71,-0.04
bvp_top,func,typical,functional,branch,408,-77.24,-3.22,-2.23,-1.03,-0.31,0.63,2.05,3.06,3.79,-0.40
bvp_top,func,typical,scan_hop,all,3110,-2.69,-1.13,-0.44,-0.07,0.00,0.07,0.40,1.00,2.41,-0.00
bvp_top,func,typical,scan_hop,leaf,2998,-1.78,-0.80,-0.39,-0.06,0.00,0.07,0.35,0.77,1.55,-0.00
bvp_top,func,typical,scan_hop,clock_gate,7,-1.61,-1.55,-1.33,-0.61,0.30,1.15,2.07,2.34,2.41,0.31
bvp_top,func,typical,scan_hop,branch,105,-2.69,-2.35,-1.45,-0.55,-0.09,0.57,1.63,1.99,2.25,-0.03
bvp_top,func,typical,macro,all,4729,-224.41,-204.52,-202.76,-199.56,-22.51,0.10,2.70,2.70,23.48,-59.81
bvp_top,func,typical,macro,branch,4729,-224.41,-204.52,-202.76,-199.56,-22.51,0.10,2.70,2.70,23.48,-59.81
bvp_top,shift,fast,all,all,9666,-174.12,-158.03,-155.14,-19.21,-0.05,0.06,4.08,4.08,20.85,-22.67
bvp_top,shift,fast,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3461,-1.90,-0.86,-0.44,-0.08,0.00,0.08,0.36,0.79,1.65,-0.01
bvp_top,shift,fast,all,clock_gate,7,-1.35,-1.31,-1.14,-0.56,0.44,1.15,1.88,2.06,2.11,0.34
bvp_top,shift,fast,all,branch,5235,-174.12,-158.94,-155.62,-20.85,-15.42,1.35,4.08,4.08,20.85,-41.86
bvp_top,shift,fast,functional,all,1827,-56.82,-3.16,-1.92,-0.05,0.00,0.00,0.65,1.88,3.47,-0.19
bvp_top,shift,fast,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,463,-1.34,-0.87,-0.61,-0.16,-0.01,0.11,0.35,0.55,0.76,-0.05
bvp_top,shift,fast,functional,branch,401,-56.82,-4.44,-3.14,-1.87,-0.67,0.36,1.81,3.10,3.47,-0.82
bvp_top,shift,fast,scan_hop,all,3110,-2.48,-1.09,-0.47,-0.07,0.00,0.08,0.43,0.96,2.52,0.00
bvp_top,shift,fast,scan_hop,leaf,2998,-1.90,-0.86,-0.41,-0.07,0.00,0.07,0.37,0.82,1.65,-0.00
bvp_top,shift,fast,scan_hop,clock_gate,7,-1.35,-1.31,-1.14,-0.56,0.44,1.15,1.88,2.06,2.11,0.34
bvp_top,shift,fast,scan_hop,branch,105,-2.48,-2.01,-1.31,-0.55,-0.05,0.49,1.58,2.11,2.52,-0.01
bvp_top,shift,fast,macro,all,4729,-174.12,-159.08,-155.74,-151.82,-19.21,1.35,4.08,4.08,20.85,-46.27
bvp_top,shift,fast,macro,branch,4729,-174.12,-159.08,-155.74,-151.82,-19.21,1.35,4.08,4.08,20.85,-46.27
bvp_top,shift,slow,all,all,9666,-310.89,-284.37,-283.13,-28.23,-0.04,0.07,2.68,2.68,31.10,-40.62
bvp_top,shift,slow,all,self,951,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3461,-1.70,-0.76,-0.39,-0.07,0.00,0.07,0.32,0.70,1.48,-0.01
bvp_top,shift,slow,all,clock_gate,7,-2.14,-2.07,-1.80,-0.75,0.11,1.20,2.51,2.95,3.06,0.28
bvp_top,shift,slow,all,branch,5247,-310.89,-284.76,-283.73,-31.10,-27.60,0.82,2.68,2.68,31.10,-74.82
bvp_top,shift,slow,functional,all,1827,-113.47,-2.21,-0.74,0.00,0.00,0.00,1.68,3.16,4.59,0.04
bvp_top,shift,slow,functional,self,951,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,463,-1.19,-0.76,-0.53,-0.15,-0.01,0.09,0.31,0.49,0.68,-0.04
bvp_top,shift,slow,functional,branch,413,-113.47,-3.41,-2.13,-0.56,0.47,1.57,3.06,4.09,4.59,0.22
bvp_top,shift,slow,scan_hop,all,3110,-3.19,-1.14,-0.43,-0.06,0.00,0.07,0.38,0.95,3.06,-0.00
bvp_top,shift,slow,scan_hop,leaf,2998,-1.70,-0.76,-0.37,-0.06,0.00,0.07,0.33,0.74,1.48,-0.00
bvp_top,shift,slow,scan_hop,clock_gate,7,-2.14,-2.07,-1.80,-0.75,0.11,1.20,2.51,2.95,3.06,0.28
bvp_top,shift,slow,scan_hop,branch,105,-3.19,-3.04,-1.97,-0.63,-0.14,0.54,2.22,2.63,2.83,-0.05
bvp_top,shift,slow,macro,all,4729,-310.89,-284.79,-283.82,-279.15,-28.23,0.82,2.68,2.68,31.10,-83.03
bvp_top,shift,slow,macro,branch,4729,-310.89,-284.79,-283.82,-279.15,-28.23,0.82,2.68,2.68,31.10,-83.03
bvp_top,shift,typical,all,all,9666,-224.41,-203.68,-202.08,-22.51,-0.05,0.06,2.70,2.70,23.48,-29.28
bvp_top,shift,typical,all,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3460,-1.78,-0.80,-0.41,-0.07,0.00,0.07,0.34,0.74,1.55,-0.01
bvp_top,shift,typical,all,clock_gate,7,-1.61,-1.55,-1.33,-0.61,0.30,1.15,2.07,2.34,2.41,0.31
bvp_top,shift,typical,all,branch,5242,-224.41,-204.42,-202.70,-23.48,-20.68,0.10,2.70,2.70,23.48,-53.99
bvp_top,shift,typical,functional,all,1827,-77.24,-2.26,-1.11,-0.02,0.00,0.00,0.75,2.20,3.79,-0.10
bvp_top,shift,typical,functional,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,462,-1.25,-0.81,-0.56,-0.15,-0.01,0.10,0.33,0.51,0.71,-0.04
bvp_top,shift,typical,functional,branch,408,-77.24,-3.22,-2.23,-1.03,-0.31,0.63,2.05,3.06,3.79,-0.40
bvp_top,shift,typical,scan_hop,all,3110,-2.69,-1.13,-0.44,-0.07,0.00,0.07,0.40,1.00,2.41,-0.00
bvp_top,shift,typical,scan_hop,leaf,2998,-1.78,-0.80,-0.39,-0.06,0.00,0.07,0.35,0.77,1.55,-0.00
bvp_top,shift,typical,scan_hop,clock_gate,7,-1.61,-1.55,-1.33,-0.61,0.30,1.15,2.07,2.34,2.41,0.31
bvp_top,shift,typical,scan_hop,branch,105,-2.69,-2.35,-1.45,-0.55,-0.09,0.57,1.63,1.99,2.25,-0.03
bvp_top,shift,typical,macro,all,4729,-224.41,-204.52,-202.76,-199.56,-22.51,0.10,2.70,2.70,23.48,-59.81
bvp_top,shift,typical,macro,branch,4729,-224.41,-204.52,-202.76,-199.56,-22.51,0.10,2.70,2.70,23.48,-59.81
