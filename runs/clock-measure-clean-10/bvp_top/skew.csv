level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9666,-184.04,-157.80,-143.89,-22.29,-0.19,0.01,1.38,1.38,38.80,-24.18
bvp_top,func,fast,all,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3463,-1.45,-0.86,-0.45,-0.08,0.00,0.08,0.42,0.81,1.59,-0.00
bvp_top,func,fast,all,clock_gate,6,-0.57,-0.54,-0.44,0.01,0.29,0.51,0.78,0.84,0.85,0.23
bvp_top,func,fast,all,branch,5239,-184.04,-158.45,-155.72,-38.80,-20.91,-3.89,1.38,1.79,38.80,-44.61
bvp_top,func,fast,functional,all,1827,-61.50,-3.35,-2.03,-0.03,0.00,0.00,0.67,2.97,5.06,-0.15
bvp_top,func,fast,functional,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,459,-1.22,-0.90,-0.57,-0.15,-0.01,0.10,0.45,0.68,1.20,-0.03
bvp_top,func,fast,functional,branch,410,-61.50,-4.25,-3.27,-1.90,-0.46,0.51,2.74,4.22,5.06,-0.64
bvp_top,func,fast,scan_hop,all,3110,-3.59,-0.92,-0.48,-0.07,0.01,0.08,0.46,0.97,2.14,-0.00
bvp_top,func,fast,scan_hop,leaf,3004,-1.45,-0.83,-0.42,-0.07,0.01,0.07,0.41,0.82,1.59,0.00
bvp_top,func,fast,scan_hop,clock_gate,6,-0.57,-0.54,-0.44,0.01,0.29,0.51,0.78,0.84,0.85,0.23
bvp_top,func,fast,scan_hop,branch,100,-3.59,-3.04,-1.44,-0.57,0.01,0.47,1.19,1.84,2.14,-0.07
bvp_top,func,fast,macro,all,4729,-184.04,-158.54,-156.34,-139.02,-22.29,-3.89,1.38,1.38,38.80,-49.37
bvp_top,func,fast,macro,branch,4729,-184.04,-158.54,-156.34,-139.02,-22.29,-3.89,1.38,1.38,38.80,-49.37
bvp_top,func,slow,all,all,9666,-317.49,-275.10,-266.13,-40.76,-0.14,0.02,0.67,1.02,53.49,-42.24
bvp_top,func,slow,all,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3463,-1.30,-0.75,-0.40,-0.07,0.00,0.07,0.37,0.70,1.44,-0.00
bvp_top,func,slow,all,clock_gate,6,-0.11,-0.10,-0.07,0.05,0.07,0.26,0.70,0.80,0.83,0.21
bvp_top,func,slow,all,branch,5239,-317.49,-275.47,-273.89,-53.49,-40.09,-5.65,0.67,1.33,53.49,-77.93
bvp_top,func,slow,functional,all,1827,-118.37,-1.79,-0.61,0.00,0.00,0.01,0.97,2.03,4.49,-0.02
bvp_top,func,slow,functional,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,459,-0.90,-0.77,-0.47,-0.13,-0.01,0.09,0.40,0.57,1.08,-0.03
bvp_top,func,slow,functional,branch,410,-118.37,-3.11,-1.77,-0.33,0.33,0.91,2.00,3.19,4.49,-0.05
bvp_top,func,slow,scan_hop,all,3110,-2.42,-0.82,-0.43,-0.07,0.00,0.07,0.41,0.83,1.58,-0.00
bvp_top,func,slow,scan_hop,leaf,3004,-1.30,-0.75,-0.37,-0.06,0.00,0.06,0.37,0.73,1.44,0.00
bvp_top,func,slow,scan_hop,clock_gate,6,-0.11,-0.10,-0.07,0.05,0.07,0.26,0.70,0.80,0.83,0.21
bvp_top,func,slow,scan_hop,branch,100,-2.42,-2.11,-1.25,-0.49,-0.07,0.38,1.14,1.57,1.58,-0.08
bvp_top,func,slow,macro,all,4729,-317.49,-275.57,-274.25,-261.23,-40.76,-5.65,0.67,0.67,53.49,-86.33
bvp_top,func,slow,macro,branch,4729,-317.49,-275.57,-274.25,-261.23,-40.76,-5.65,0.67,0.67,53.49,-86.33
bvp_top,func,typical,all,all,9666,-233.58,-201.43,-188.33,-28.91,-0.17,0.01,1.17,1.17,44.98,-30.89
bvp_top,func,typical,all,self,955,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3462,-1.35,-0.79,-0.43,-0.07,0.00,0.07,0.39,0.75,1.50,-0.00
bvp_top,func,typical,all,clock_gate,6,-0.35,-0.34,-0.28,-0.00,0.24,0.51,0.63,0.65,0.65,0.22
bvp_top,func,typical,all,branch,5243,-233.58,-202.04,-199.75,-44.98,-27.74,-4.85,1.17,1.58,44.98,-56.95
bvp_top,func,typical,functional,all,1827,-82.15,-2.63,-1.17,-0.01,0.00,0.00,0.67,2.46,4.08,-0.09
bvp_top,func,typical,functional,self,955,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,458,-1.02,-0.82,-0.52,-0.14,-0.01,0.09,0.43,0.63,1.13,-0.03
bvp_top,func,typical,functional,branch,414,-82.15,-3.34,-2.52,-1.06,-0.15,0.52,2.37,3.30,4.08,-0.38
bvp_top,func,typical,scan_hop,all,3110,-2.27,-0.86,-0.45,-0.07,0.00,0.07,0.43,0.86,1.68,-0.00
bvp_top,func,typical,scan_hop,leaf,3004,-1.35,-0.78,-0.39,-0.06,0.01,0.07,0.39,0.77,1.50,0.00
bvp_top,func,typical,scan_hop,clock_gate,6,-0.35,-0.34,-0.28,-0.00,0.24,0.51,0.63,0.65,0.65,0.22
bvp_top,func,typical,scan_hop,branch,100,-2.27,-2.04,-1.36,-0.56,-0.04,0.38,1.15,1.63,1.68,-0.08
bvp_top,func,typical,macro,all,4729,-233.58,-202.11,-200.16,-183.57,-28.91,-4.85,1.17,1.17,44.98,-63.10
bvp_top,func,typical,macro,branch,4729,-233.58,-202.11,-200.16,-183.57,-28.91,-4.85,1.17,1.17,44.98,-63.10
bvp_top,shift,fast,all,all,9666,-184.04,-157.80,-143.89,-22.29,-0.19,0.01,1.38,1.38,38.80,-24.18
bvp_top,shift,fast,all,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3463,-1.45,-0.86,-0.45,-0.08,0.00,0.08,0.42,0.81,1.59,-0.00
bvp_top,shift,fast,all,clock_gate,6,-0.57,-0.54,-0.44,0.01,0.29,0.51,0.78,0.84,0.85,0.23
bvp_top,shift,fast,all,branch,5240,-184.04,-158.45,-155.72,-38.80,-20.91,-3.89,1.38,1.79,38.80,-44.61
bvp_top,shift,fast,functional,all,1827,-61.50,-3.35,-2.03,-0.03,0.00,0.00,0.68,2.97,5.06,-0.15
bvp_top,shift,fast,functional,self,957,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,459,-1.22,-0.90,-0.57,-0.15,-0.01,0.10,0.45,0.68,1.20,-0.03
bvp_top,shift,fast,functional,branch,411,-61.50,-4.25,-3.27,-1.89,-0.46,0.51,2.74,4.22,5.06,-0.64
bvp_top,shift,fast,scan_hop,all,3110,-3.59,-0.92,-0.48,-0.07,0.01,0.08,0.46,0.97,2.14,-0.00
bvp_top,shift,fast,scan_hop,leaf,3004,-1.45,-0.83,-0.42,-0.07,0.01,0.07,0.41,0.82,1.59,0.00
bvp_top,shift,fast,scan_hop,clock_gate,6,-0.57,-0.54,-0.44,0.01,0.29,0.51,0.78,0.84,0.85,0.23
bvp_top,shift,fast,scan_hop,branch,100,-3.59,-3.04,-1.44,-0.57,0.01,0.47,1.19,1.84,2.14,-0.07
bvp_top,shift,fast,macro,all,4729,-184.04,-158.54,-156.34,-139.02,-22.29,-3.89,1.38,1.38,38.80,-49.37
bvp_top,shift,fast,macro,branch,4729,-184.04,-158.54,-156.34,-139.02,-22.29,-3.89,1.38,1.38,38.80,-49.37
bvp_top,shift,slow,all,all,9666,-317.49,-275.10,-266.13,-40.76,-0.14,0.02,0.67,1.02,53.49,-42.24
bvp_top,shift,slow,all,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3463,-1.30,-0.75,-0.40,-0.07,0.00,0.07,0.37,0.70,1.44,-0.00
bvp_top,shift,slow,all,clock_gate,6,-0.11,-0.10,-0.07,0.05,0.07,0.26,0.70,0.80,0.83,0.21
bvp_top,shift,slow,all,branch,5239,-317.49,-275.47,-273.89,-53.49,-40.09,-5.65,0.67,1.33,53.49,-77.93
bvp_top,shift,slow,functional,all,1827,-118.37,-1.79,-0.61,0.00,0.00,0.01,0.97,2.03,4.49,-0.02
bvp_top,shift,slow,functional,self,958,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,459,-0.90,-0.77,-0.47,-0.13,-0.01,0.09,0.40,0.57,1.08,-0.03
bvp_top,shift,slow,functional,branch,410,-118.37,-3.11,-1.77,-0.33,0.33,0.91,2.00,3.19,4.49,-0.05
bvp_top,shift,slow,scan_hop,all,3110,-2.42,-0.82,-0.43,-0.07,0.00,0.07,0.41,0.83,1.58,-0.00
bvp_top,shift,slow,scan_hop,leaf,3004,-1.30,-0.75,-0.37,-0.06,0.00,0.06,0.37,0.73,1.44,0.00
bvp_top,shift,slow,scan_hop,clock_gate,6,-0.11,-0.10,-0.07,0.05,0.07,0.26,0.70,0.80,0.83,0.21
bvp_top,shift,slow,scan_hop,branch,100,-2.42,-2.11,-1.25,-0.49,-0.07,0.38,1.14,1.57,1.58,-0.08
bvp_top,shift,slow,macro,all,4729,-317.49,-275.57,-274.25,-261.23,-40.76,-5.65,0.67,0.67,53.49,-86.33
bvp_top,shift,slow,macro,branch,4729,-317.49,-275.57,-274.25,-261.23,-40.76,-5.65,0.67,0.67,53.49,-86.33
bvp_top,shift,typical,all,all,9666,-233.58,-201.43,-188.33,-28.91,-0.17,0.01,1.17,1.17,44.98,-30.89
bvp_top,shift,typical,all,self,955,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3462,-1.35,-0.79,-0.43,-0.07,0.00,0.07,0.39,0.75,1.50,-0.00
bvp_top,shift,typical,all,clock_gate,6,-0.35,-0.34,-0.28,-0.00,0.24,0.51,0.63,0.65,0.65,0.22
bvp_top,shift,typical,all,branch,5243,-233.58,-202.04,-199.75,-44.98,-27.74,-4.85,1.17,1.58,44.98,-56.95
bvp_top,shift,typical,functional,all,1827,-82.15,-2.63,-1.17,-0.01,0.00,0.00,0.67,2.46,4.08,-0.09
bvp_top,shift,typical,functional,self,955,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,458,-1.02,-0.82,-0.52,-0.14,-0.01,0.09,0.43,0.63,1.13,-0.03
bvp_top,shift,typical,functional,branch,414,-82.15,-3.34,-2.52,-1.06,-0.15,0.52,2.37,3.30,4.08,-0.38
bvp_top,shift,typical,scan_hop,all,3110,-2.27,-0.86,-0.45,-0.07,0.00,0.07,0.43,0.86,1.68,-0.00
bvp_top,shift,typical,scan_hop,leaf,3004,-1.35,-0.78,-0.39,-0.06,0.01,0.07,0.39,0.77,1.50,0.00
bvp_top,shift,typical,scan_hop,clock_gate,6,-0.35,-0.34,-0.28,-0.00,0.24,0.51,0.63,0.65,0.65,0.22
bvp_top,shift,typical,scan_hop,branch,100,-2.27,-2.04,-1.36,-0.56,-0.04,0.38,1.15,1.63,1.68,-0.08
bvp_top,shift,typical,macro,all,4729,-233.58,-202.11,-200.16,-183.57,-28.91,-4.85,1.17,1.17,44.98,-63.10
bvp_top,shift,typical,macro,branch,4729,-233.58,-202.11,-200.16,-183.57,-28.91,-4.85,1.17,1.17,44.98,-63.10
