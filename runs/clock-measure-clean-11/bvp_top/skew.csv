level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9666,-183.64,-156.39,-153.70,-23.29,-0.22,0.01,1.25,1.25,27.22,-23.68
bvp_top,func,fast,all,self,966,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3493,-1.71,-0.86,-0.48,-0.09,0.00,0.07,0.40,0.85,1.56,-0.01
bvp_top,func,fast,all,clock_gate,7,-1.33,-1.27,-1.04,-0.07,0.57,0.65,0.81,0.85,0.86,0.18
bvp_top,func,fast,all,branch,5200,-183.64,-156.67,-155.16,-27.22,-22.94,-0.90,1.25,1.90,27.22,-44.01
bvp_top,func,fast,functional,all,1827,-58.54,-5.38,-2.09,-0.09,0.00,0.00,0.53,3.82,7.61,-0.23
bvp_top,func,fast,functional,self,966,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,484,-1.25,-0.95,-0.67,-0.24,-0.03,0.08,0.45,0.85,1.32,-0.07
bvp_top,func,fast,functional,branch,377,-58.54,-7.95,-5.33,-2.06,-0.60,0.16,3.68,4.73,7.61,-1.02
bvp_top,func,fast,scan_hop,all,3110,-7.76,-1.01,-0.45,-0.07,0.00,0.08,0.43,0.94,4.72,-0.00
bvp_top,func,fast,scan_hop,leaf,3009,-1.71,-0.83,-0.40,-0.07,0.00,0.07,0.39,0.85,1.56,-0.00
bvp_top,func,fast,scan_hop,clock_gate,7,-1.33,-1.27,-1.04,-0.07,0.57,0.65,0.81,0.85,0.86,0.18
bvp_top,func,fast,scan_hop,branch,94,-7.76,-5.41,-1.91,-0.52,-0.03,0.41,2.07,4.12,4.72,-0.07
bvp_top,func,fast,macro,all,4729,-183.64,-156.75,-155.30,-147.89,-23.29,-0.90,1.25,1.25,27.22,-48.31
bvp_top,func,fast,macro,branch,4729,-183.64,-156.75,-155.30,-147.89,-23.29,-0.90,1.25,1.25,27.22,-48.31
bvp_top,func,slow,all,all,9666,-316.84,-268.88,-265.23,-45.78,-0.19,0.01,1.76,1.76,51.12,-41.96
bvp_top,func,slow,all,self,974,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3492,-1.59,-0.76,-0.43,-0.08,0.00,0.06,0.36,0.75,1.38,-0.01
bvp_top,func,slow,all,clock_gate,7,-0.86,-0.85,-0.80,-0.24,0.20,0.68,0.91,0.94,0.95,0.17
bvp_top,func,slow,all,branch,5193,-316.84,-269.54,-267.01,-51.12,-44.15,-3.39,1.76,1.76,51.12,-78.10
bvp_top,func,slow,functional,all,1827,-115.62,-2.60,-1.26,-0.05,0.00,0.00,0.54,1.68,3.78,-0.18
bvp_top,func,slow,functional,self,974,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,483,-1.12,-0.84,-0.59,-0.21,-0.03,0.07,0.39,0.75,1.18,-0.07
bvp_top,func,slow,functional,branch,370,-115.62,-3.47,-2.60,-1.25,-0.47,0.22,1.68,2.66,3.78,-0.79
bvp_top,func,slow,scan_hop,all,3110,-4.28,-0.88,-0.41,-0.07,0.00,0.07,0.38,0.81,2.15,-0.00
bvp_top,func,slow,scan_hop,leaf,3009,-1.59,-0.74,-0.35,-0.06,0.00,0.06,0.35,0.75,1.38,-0.00
bvp_top,func,slow,scan_hop,clock_gate,7,-0.86,-0.85,-0.80,-0.24,0.20,0.68,0.91,0.94,0.95,0.17
bvp_top,func,slow,scan_hop,branch,94,-4.28,-1.64,-1.22,-0.46,-0.04,0.34,1.72,2.04,2.15,-0.03
bvp_top,func,slow,macro,all,4729,-316.84,-269.82,-267.34,-261.28,-45.78,-3.39,1.76,1.76,51.12,-85.70
bvp_top,func,slow,macro,branch,4729,-316.84,-269.82,-267.34,-261.28,-45.78,-3.39,1.76,1.76,51.12,-85.70
bvp_top,func,typical,all,all,9666,-232.87,-197.62,-195.09,-31.32,-0.20,0.01,1.75,1.75,35.94,-30.41
bvp_top,func,typical,all,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3493,-1.64,-0.79,-0.45,-0.08,0.00,0.07,0.37,0.79,1.45,-0.01
bvp_top,func,typical,all,clock_gate,7,-1.26,-1.21,-0.99,-0.03,0.44,0.58,0.81,0.87,0.88,0.17
bvp_top,func,typical,all,branch,5199,-232.87,-197.90,-196.46,-35.94,-31.20,-1.63,1.75,1.75,35.94,-56.53
bvp_top,func,typical,functional,all,1827,-79.16,-4.52,-1.44,-0.06,0.00,0.00,0.48,2.50,6.31,-0.20
bvp_top,func,typical,functional,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,484,-1.17,-0.90,-0.63,-0.22,-0.03,0.07,0.42,0.79,1.24,-0.07
bvp_top,func,typical,functional,branch,376,-79.16,-6.39,-4.48,-1.44,-0.43,0.22,2.48,3.31,6.31,-0.86
bvp_top,func,typical,scan_hop,all,3110,-6.58,-0.94,-0.42,-0.07,0.00,0.07,0.40,0.87,3.90,-0.00
bvp_top,func,typical,scan_hop,leaf,3009,-1.64,-0.78,-0.37,-0.07,0.00,0.07,0.36,0.79,1.45,-0.00
bvp_top,func,typical,scan_hop,clock_gate,7,-1.26,-1.21,-0.99,-0.03,0.44,0.58,0.81,0.87,0.88,0.17
bvp_top,func,typical,scan_hop,branch,94,-6.58,-3.43,-1.57,-0.43,-0.03,0.35,1.57,3.27,3.90,-0.06
bvp_top,func,typical,macro,all,4729,-232.87,-197.92,-196.62,-190.18,-31.32,-1.63,1.75,1.75,35.94,-62.08
bvp_top,func,typical,macro,branch,4729,-232.87,-197.92,-196.62,-190.18,-31.32,-1.63,1.75,1.75,35.94,-62.08
bvp_top,shift,fast,all,all,9666,-183.64,-156.39,-153.70,-23.29,-0.22,0.01,1.25,1.25,27.22,-23.68
bvp_top,shift,fast,all,self,966,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3493,-1.71,-0.86,-0.48,-0.09,0.00,0.07,0.40,0.85,1.56,-0.01
bvp_top,shift,fast,all,clock_gate,7,-1.33,-1.27,-1.04,-0.07,0.57,0.65,0.81,0.85,0.86,0.18
bvp_top,shift,fast,all,branch,5200,-183.64,-156.67,-155.16,-27.22,-22.94,-0.90,1.25,1.90,27.22,-44.01
bvp_top,shift,fast,functional,all,1827,-58.54,-5.38,-2.09,-0.09,0.00,0.00,0.53,3.82,7.61,-0.23
bvp_top,shift,fast,functional,self,966,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,484,-1.25,-0.95,-0.67,-0.24,-0.03,0.08,0.45,0.85,1.32,-0.07
bvp_top,shift,fast,functional,branch,377,-58.54,-7.95,-5.33,-2.06,-0.60,0.16,3.68,4.73,7.61,-1.02
bvp_top,shift,fast,scan_hop,all,3110,-7.76,-1.01,-0.45,-0.07,0.00,0.08,0.43,0.94,4.72,-0.00
bvp_top,shift,fast,scan_hop,leaf,3009,-1.71,-0.83,-0.40,-0.07,0.00,0.07,0.39,0.85,1.56,-0.00
bvp_top,shift,fast,scan_hop,clock_gate,7,-1.33,-1.27,-1.04,-0.07,0.57,0.65,0.81,0.85,0.86,0.18
bvp_top,shift,fast,scan_hop,branch,94,-7.76,-5.41,-1.91,-0.52,-0.03,0.41,2.07,4.12,4.72,-0.07
bvp_top,shift,fast,macro,all,4729,-183.64,-156.75,-155.30,-147.89,-23.29,-0.90,1.25,1.25,27.22,-48.31
bvp_top,shift,fast,macro,branch,4729,-183.64,-156.75,-155.30,-147.89,-23.29,-0.90,1.25,1.25,27.22,-48.31
bvp_top,shift,slow,all,all,9666,-316.84,-268.88,-265.23,-45.78,-0.19,0.01,1.76,1.76,51.12,-41.96
bvp_top,shift,slow,all,self,974,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3492,-1.59,-0.76,-0.43,-0.08,0.00,0.06,0.36,0.75,1.38,-0.01
bvp_top,shift,slow,all,clock_gate,7,-0.86,-0.85,-0.80,-0.24,0.20,0.68,0.91,0.94,0.95,0.17
bvp_top,shift,slow,all,branch,5193,-316.84,-269.54,-267.01,-51.12,-44.15,-3.39,1.76,1.76,51.12,-78.10
bvp_top,shift,slow,functional,all,1827,-115.62,-2.60,-1.26,-0.05,0.00,0.00,0.54,1.68,3.78,-0.18
bvp_top,shift,slow,functional,self,974,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,483,-1.12,-0.84,-0.59,-0.21,-0.03,0.07,0.39,0.75,1.18,-0.07
bvp_top,shift,slow,functional,branch,370,-115.62,-3.47,-2.60,-1.25,-0.47,0.22,1.68,2.66,3.78,-0.79
bvp_top,shift,slow,scan_hop,all,3110,-4.28,-0.88,-0.41,-0.07,0.00,0.07,0.38,0.81,2.15,-0.00
bvp_top,shift,slow,scan_hop,leaf,3009,-1.59,-0.74,-0.35,-0.06,0.00,0.06,0.35,0.75,1.38,-0.00
bvp_top,shift,slow,scan_hop,clock_gate,7,-0.86,-0.85,-0.80,-0.24,0.20,0.68,0.91,0.94,0.95,0.17
bvp_top,shift,slow,scan_hop,branch,94,-4.28,-1.64,-1.22,-0.46,-0.04,0.34,1.72,2.04,2.15,-0.03
bvp_top,shift,slow,macro,all,4729,-316.84,-269.82,-267.34,-261.28,-45.78,-3.39,1.76,1.76,51.12,-85.70
bvp_top,shift,slow,macro,branch,4729,-316.84,-269.82,-267.34,-261.28,-45.78,-3.39,1.76,1.76,51.12,-85.70
bvp_top,shift,typical,all,all,9666,-232.87,-197.62,-195.09,-31.32,-0.20,0.01,1.75,1.75,35.94,-30.41
bvp_top,shift,typical,all,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3493,-1.64,-0.79,-0.45,-0.08,0.00,0.07,0.37,0.79,1.45,-0.01
bvp_top,shift,typical,all,clock_gate,7,-1.26,-1.21,-0.99,-0.03,0.44,0.58,0.81,0.87,0.88,0.17
bvp_top,shift,typical,all,branch,5199,-232.87,-197.90,-196.46,-35.94,-31.20,-1.63,1.75,1.75,35.94,-56.53
bvp_top,shift,typical,functional,all,1827,-79.16,-4.52,-1.44,-0.06,0.00,0.00,0.48,2.50,6.31,-0.20
bvp_top,shift,typical,functional,self,967,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,484,-1.17,-0.90,-0.63,-0.22,-0.03,0.07,0.42,0.79,1.24,-0.07
bvp_top,shift,typical,functional,branch,376,-79.16,-6.39,-4.48,-1.44,-0.43,0.22,2.48,3.31,6.31,-0.86
bvp_top,shift,typical,scan_hop,all,3110,-6.58,-0.94,-0.42,-0.07,0.00,0.07,0.40,0.87,3.90,-0.00
bvp_top,shift,typical,scan_hop,leaf,3009,-1.64,-0.78,-0.37,-0.07,0.00,0.07,0.36,0.79,1.45,-0.00
bvp_top,shift,typical,scan_hop,clock_gate,7,-1.26,-1.21,-0.99,-0.03,0.44,0.58,0.81,0.87,0.88,0.17
bvp_top,shift,typical,scan_hop,branch,94,-6.58,-3.43,-1.57,-0.43,-0.03,0.35,1.57,3.27,3.90,-0.06
bvp_top,shift,typical,macro,all,4729,-232.87,-197.92,-196.62,-190.18,-31.32,-1.63,1.75,1.75,35.94,-62.08
bvp_top,shift,typical,macro,branch,4729,-232.87,-197.92,-196.62,-190.18,-31.32,-1.63,1.75,1.75,35.94,-62.08
