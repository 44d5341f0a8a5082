level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9667,-173.19,-160.56,-157.39,-12.77,-0.20,0.01,3.80,3.80,15.89,-22.13
bvp_top,func,fast,all,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3503,-1.68,-0.97,-0.53,-0.08,0.00,0.07,0.49,0.93,1.58,-0.01
bvp_top,func,fast,all,clock_gate,7,-1.63,-1.58,-1.39,-0.77,-0.36,0.19,0.80,0.98,1.02,-0.30
bvp_top,func,fast,all,branch,5188,-173.19,-161.35,-158.30,-15.89,-12.09,-0.68,3.80,3.80,15.89,-41.23
bvp_top,func,fast,functional,all,1828,-62.03,-2.14,-1.16,-0.03,0.00,0.00,1.07,2.69,4.16,-0.06
bvp_top,func,fast,functional,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,490,-1.68,-1.13,-0.76,-0.19,-0.02,0.09,0.63,0.94,1.58,-0.05
bvp_top,func,fast,functional,branch,369,-62.03,-3.81,-2.14,-1.07,-0.32,0.99,2.69,3.11,4.16,-0.22
bvp_top,func,fast,scan_hop,all,3110,-3.03,-1.03,-0.52,-0.08,0.01,0.08,0.52,1.04,3.89,0.00
bvp_top,func,fast,scan_hop,leaf,3013,-1.53,-0.92,-0.47,-0.07,0.01,0.07,0.46,0.92,1.54,0.00
bvp_top,func,fast,scan_hop,clock_gate,7,-1.63,-1.58,-1.39,-0.77,-0.36,0.19,0.80,0.98,1.02,-0.30
bvp_top,func,fast,scan_hop,branch,90,-3.03,-2.91,-1.95,-0.64,0.02,0.70,1.76,2.58,3.89,-0.03
bvp_top,func,fast,macro,all,4729,-173.19,-161.37,-158.45,-154.56,-12.77,-0.68,3.80,3.80,15.89,-45.21
bvp_top,func,fast,macro,branch,4729,-173.19,-161.37,-158.45,-154.56,-12.77,-0.68,3.80,3.80,15.89,-45.21
bvp_top,func,slow,all,all,9666,-308.01,-289.67,-288.10,-19.03,-0.05,0.05,2.45,2.45,21.64,-39.48
bvp_top,func,slow,all,self,965,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3506,-1.57,-0.87,-0.47,-0.07,0.00,0.07,0.43,0.83,1.46,-0.01
bvp_top,func,slow,all,clock_gate,7,-1.76,-1.71,-1.53,-0.68,-0.20,0.13,0.29,0.30,0.30,-0.39
bvp_top,func,slow,all,branch,5188,-308.01,-290.13,-288.92,-21.64,-18.02,1.17,2.45,2.45,21.64,-73.56
bvp_top,func,slow,functional,all,1827,-116.16,-2.84,-1.48,-0.03,0.00,0.00,0.72,2.12,6.41,-0.15
bvp_top,func,slow,functional,self,965,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,493,-1.57,-0.99,-0.69,-0.16,-0.02,0.08,0.55,0.83,1.46,-0.05
bvp_top,func,slow,functional,branch,369,-116.16,-4.69,-2.84,-1.46,-0.38,0.57,2.12,3.93,6.41,-0.70
bvp_top,func,slow,scan_hop,all,3110,-2.12,-0.97,-0.47,-0.07,0.00,0.07,0.46,0.94,5.41,0.00
bvp_top,func,slow,scan_hop,leaf,3013,-1.38,-0.83,-0.42,-0.06,0.00,0.06,0.41,0.82,1.38,0.00
bvp_top,func,slow,scan_hop,clock_gate,7,-1.76,-1.71,-1.53,-0.68,-0.20,0.13,0.29,0.30,0.30,-0.39
bvp_top,func,slow,scan_hop,branch,90,-2.12,-2.07,-1.69,-0.77,-0.07,0.59,1.72,3.43,5.41,0.00
bvp_top,func,slow,macro,all,4729,-308.01,-290.24,-289.05,-283.38,-19.03,1.17,2.45,2.45,21.64,-80.64
bvp_top,func,slow,macro,branch,4729,-308.01,-290.24,-289.05,-283.38,-19.03,1.17,2.45,2.45,21.64,-80.64
bvp_top,func,typical,all,all,9666,-222.92,-208.03,-205.41,-14.92,-0.05,0.06,3.12,3.12,18.04,-28.53
bvp_top,func,typical,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3505,-1.61,-0.91,-0.49,-0.08,0.00,0.07,0.46,0.86,1.50,-0.01
bvp_top,func,typical,all,clock_gate,7,-1.67,-1.62,-1.43,-0.61,-0.33,0.09,0.58,0.72,0.75,-0.33
bvp_top,func,typical,all,branch,5191,-222.92,-208.63,-206.09,-18.04,-14.83,0.09,3.12,3.12,18.04,-53.11
bvp_top,func,typical,functional,all,1827,-81.66,-2.15,-1.12,-0.03,0.00,0.00,1.03,2.39,3.82,-0.08
bvp_top,func,typical,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,492,-1.61,-1.05,-0.72,-0.17,-0.02,0.09,0.58,0.88,1.50,-0.05
bvp_top,func,typical,functional,branch,372,-81.66,-4.35,-2.14,-1.06,-0.32,1.00,2.39,2.81,3.82,-0.31
bvp_top,func,typical,scan_hop,all,3110,-2.65,-1.00,-0.49,-0.07,0.01,0.07,0.49,0.98,3.68,0.00
bvp_top,func,typical,scan_hop,leaf,3013,-1.43,-0.86,-0.44,-0.07,0.01,0.07,0.43,0.86,1.44,0.00
bvp_top,func,typical,scan_hop,clock_gate,7,-1.67,-1.62,-1.43,-0.61,-0.33,0.09,0.58,0.72,0.75,-0.33
bvp_top,func,typical,scan_hop,branch,90,-2.65,-2.41,-1.80,-0.67,0.07,0.63,1.79,2.62,3.68,-0.02
bvp_top,func,typical,macro,all,4729,-222.92,-208.67,-206.27,-202.11,-14.92,0.09,3.12,3.12,18.04,-58.28
bvp_top,func,typical,macro,branch,4729,-222.92,-208.67,-206.27,-202.11,-14.92,0.09,3.12,3.12,18.04,-58.28
bvp_top,shift,fast,all,all,9667,-173.19,-160.56,-157.39,-12.77,-0.20,0.01,3.80,3.80,15.89,-22.13
bvp_top,shift,fast,all,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3503,-1.68,-0.97,-0.53,-0.08,0.00,0.07,0.49,0.93,1.58,-0.01
bvp_top,shift,fast,all,clock_gate,7,-1.63,-1.58,-1.39,-0.77,-0.36,0.19,0.80,0.98,1.02,-0.30
bvp_top,shift,fast,all,branch,5188,-173.19,-161.35,-158.30,-15.89,-12.09,-0.68,3.80,3.80,15.89,-41.23
bvp_top,shift,fast,functional,all,1828,-62.03,-2.14,-1.16,-0.03,0.00,0.00,1.07,2.69,4.16,-0.06
bvp_top,shift,fast,functional,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,490,-1.68,-1.13,-0.76,-0.19,-0.02,0.09,0.63,0.94,1.58,-0.05
bvp_top,shift,fast,functional,branch,369,-62.03,-3.81,-2.14,-1.07,-0.32,0.99,2.69,3.11,4.16,-0.22
bvp_top,shift,fast,scan_hop,all,3110,-3.03,-1.03,-0.52,-0.08,0.01,0.08,0.52,1.04,3.89,0.00
bvp_top,shift,fast,scan_hop,leaf,3013,-1.53,-0.92,-0.47,-0.07,0.01,0.07,0.46,0.92,1.54,0.00
bvp_top,shift,fast,scan_hop,clock_gate,7,-1.63,-1.58,-1.39,-0.77,-0.36,0.19,0.80,0.98,1.02,-0.30
bvp_top,shift,fast,scan_hop,branch,90,-3.03,-2.91,-1.95,-0.64,0.02,0.70,1.76,2.58,3.89,-0.03
bvp_top,shift,fast,macro,all,4729,-173.19,-161.37,-158.45,-154.56,-12.77,-0.68,3.80,3.80,15.89,-45.21
bvp_top,shift,fast,macro,branch,4729,-173.19,-161.37,-158.45,-154.56,-12.77,-0.68,3.80,3.80,15.89,-45.21
bvp_top,shift,slow,all,all,9666,-308.01,-289.67,-288.10,-19.03,-0.05,0.05,2.45,2.45,21.64,-39.48
bvp_top,shift,slow,all,self,965,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3506,-1.57,-0.87,-0.47,-0.07,0.00,0.07,0.43,0.83,1.46,-0.01
bvp_top,shift,slow,all,clock_gate,7,-1.76,-1.71,-1.53,-0.68,-0.20,0.13,0.29,0.30,0.30,-0.39
bvp_top,shift,slow,all,branch,5188,-308.01,-290.13,-288.92,-21.64,-18.02,1.17,2.45,2.45,21.64,-73.56
bvp_top,shift,slow,functional,all,1827,-116.16,-2.84,-1.48,-0.03,0.00,0.00,0.72,2.12,6.41,-0.15
bvp_top,shift,slow,functional,self,965,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,493,-1.57,-0.99,-0.69,-0.16,-0.02,0.08,0.55,0.83,1.46,-0.05
bvp_top,shift,slow,functional,branch,369,-116.16,-4.69,-2.84,-1.46,-0.38,0.57,2.12,3.93,6.41,-0.70
bvp_top,shift,slow,scan_hop,all,3110,-2.12,-0.97,-0.47,-0.07,0.00,0.07,0.46,0.94,5.41,0.00
bvp_top,shift,slow,scan_hop,leaf,3013,-1.38,-0.83,-0.42,-0.06,0.00,0.06,0.41,0.82,1.38,0.00
bvp_top,shift,slow,scan_hop,clock_gate,7,-1.76,-1.71,-1.53,-0.68,-0.20,0.13,0.29,0.30,0.30,-0.39
bvp_top,shift,slow,scan_hop,branch,90,-2.12,-2.07,-1.69,-0.77,-0.07,0.59,1.72,3.43,5.41,0.00
bvp_top,shift,slow,macro,all,4729,-308.01,-290.24,-289.05,-283.38,-19.03,1.17,2.45,2.45,21.64,-80.64
bvp_top,shift,slow,macro,branch,4729,-308.01,-290.24,-289.05,-283.38,-19.03,1.17,2.45,2.45,21.64,-80.64
bvp_top,shift,typical,all,all,9666,-222.92,-208.03,-205.41,-14.92,-0.05,0.06,3.12,3.12,18.04,-28.53
bvp_top,shift,typical,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3505,-1.61,-0.91,-0.49,-0.08,0.00,0.07,0.46,0.86,1.50,-0.01
bvp_top,shift,typical,all,clock_gate,7,-1.67,-1.62,-1.43,-0.61,-0.33,0.09,0.58,0.72,0.75,-0.33
bvp_top,shift,typical,all,branch,5191,-222.92,-208.63,-206.09,-18.04,-14.83,0.09,3.12,3.12,18.04,-53.11
bvp_top,shift,typical,functional,all,1827,-81.66,-2.15,-1.12,-0.03,0.00,0.00,1.03,2.39,3.82,-0.08
bvp_top,shift,typical,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,492,-1.61,-1.05,-0.72,-0.17,-0.02,0.09,0.58,0.88,1.50,-0.05
bvp_top,shift,typical,functional,branch,372,-81.66,-4.35,-2.14,-1.06,-0.32,1.00,2.39,2.81,3.82,-0.31
bvp_top,shift,typical,scan_hop,all,3110,-2.65,-1.00,-0.49,-0.07,0.01,0.07,0.49,0.98,3.68,0.00
bvp_top,shift,typical,scan_hop,leaf,3013,-1.43,-0.86,-0.44,-0.07,0.01,0.07,0.43,0.86,1.44,0.00
bvp_top,shift,typical,scan_hop,clock_gate,7,-1.67,-1.62,-1.43,-0.61,-0.33,0.09,0.58,0.72,0.75,-0.33
bvp_top,shift,typical,scan_hop,branch,90,-2.65,-2.41,-1.80,-0.67,0.07,0.63,1.79,2.62,3.68,-0.02
bvp_top,shift,typical,macro,all,4729,-222.92,-208.67,-206.27,-202.11,-14.92,0.09,3.12,3.12,18.04,-58.28
bvp_top,shift,typical,macro,branch,4729,-222.92,-208.67,-206.27,-202.11,-14.92,0.09,3.12,3.12,18.04,-58.28
