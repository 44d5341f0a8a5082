level,mode,corner,hop,share,pairs,min_ps,p1_ps,p5_ps,p25_ps,p50_ps,p75_ps,p95_ps,p99_ps,max_ps,mean_ps
bvp_top,func,fast,all,all,9656,-178.94,-160.77,-151.24,-19.73,-0.20,0.00,0.28,1.45,30.91,-24.08
bvp_top,func,fast,all,self,968,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,all,leaf,3460,-1.38,-0.89,-0.44,-0.08,0.00,0.08,0.43,0.83,1.48,-0.00
bvp_top,func,fast,all,clock_gate,7,-1.36,-1.32,-1.17,-0.64,-0.48,0.66,1.61,1.91,1.98,0.03
bvp_top,func,fast,all,branch,5221,-178.94,-161.12,-159.61,-30.91,-19.73,-5.31,0.00,2.85,30.91,-44.54
bvp_top,func,fast,functional,all,1822,-58.34,-3.88,-1.75,-0.01,0.00,0.00,1.19,3.89,4.95,-0.09
bvp_top,func,fast,functional,self,968,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,fast,functional,leaf,462,-1.19,-0.94,-0.50,-0.13,0.00,0.12,0.46,0.91,1.41,-0.00
bvp_top,func,fast,functional,branch,392,-58.34,-5.19,-3.73,-1.62,-0.34,0.89,3.88,4.77,4.95,-0.42
bvp_top,func,fast,scan_hop,all,3105,-3.83,-0.92,-0.47,-0.08,0.00,0.08,0.46,0.92,2.44,0.00
bvp_top,func,fast,scan_hop,leaf,2998,-1.38,-0.87,-0.43,-0.07,0.00,0.07,0.41,0.80,1.48,-0.00
bvp_top,func,fast,scan_hop,clock_gate,7,-1.36,-1.32,-1.17,-0.64,-0.48,0.66,1.61,1.91,1.98,0.03
bvp_top,func,fast,scan_hop,branch,100,-3.83,-3.48,-1.20,-0.35,0.11,0.53,1.55,2.43,2.44,0.11
bvp_top,func,fast,macro,all,4729,-178.94,-161.19,-159.87,-147.26,-19.73,-5.31,0.00,0.00,30.91,-49.14
bvp_top,func,fast,macro,branch,4729,-178.94,-161.19,-159.87,-147.26,-19.73,-5.31,0.00,0.00,30.91,-49.14
bvp_top,func,slow,all,all,9656,-311.43,-263.26,-261.50,-52.38,-0.04,0.06,4.22,4.22,56.60,-41.93
bvp_top,func,slow,all,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,all,leaf,3457,-1.24,-0.80,-0.39,-0.07,0.00,0.07,0.38,0.74,1.32,-0.00
bvp_top,func,slow,all,clock_gate,7,-1.71,-1.70,-1.64,-1.21,0.40,0.50,1.58,1.93,2.02,-0.10
bvp_top,func,slow,all,branch,5223,-311.43,-263.58,-262.49,-56.60,-51.47,0.91,4.22,4.22,56.60,-77.52
bvp_top,func,slow,functional,all,1822,-114.19,-4.06,-1.07,0.00,0.00,0.00,1.52,4.12,5.52,-0.02
bvp_top,func,slow,functional,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,slow,functional,leaf,459,-1.07,-0.85,-0.44,-0.12,0.00,0.11,0.40,0.80,1.25,-0.00
bvp_top,func,slow,functional,branch,394,-114.19,-4.76,-4.02,-0.90,0.17,1.33,3.98,4.97,5.52,-0.09
bvp_top,func,slow,scan_hop,all,3105,-2.99,-0.84,-0.43,-0.07,0.00,0.07,0.42,0.84,3.37,-0.00
bvp_top,func,slow,scan_hop,leaf,2998,-1.24,-0.78,-0.38,-0.07,0.00,0.07,0.37,0.71,1.32,-0.00
bvp_top,func,slow,scan_hop,clock_gate,7,-1.71,-1.70,-1.64,-1.21,0.40,0.50,1.58,1.93,2.02,-0.10
bvp_top,func,slow,scan_hop,branch,100,-2.99,-2.32,-1.22,-0.39,0.10,0.58,1.35,2.44,3.37,0.09
bvp_top,func,slow,macro,all,4729,-311.43,-263.62,-262.65,-255.12,-52.38,0.91,4.22,4.22,56.60,-85.62
bvp_top,func,slow,macro,branch,4729,-311.43,-263.62,-262.65,-255.12,-52.38,0.91,4.22,4.22,56.60,-85.62
bvp_top,func,typical,all,all,9656,-227.65,-197.62,-192.51,-32.77,-1.17,0.00,0.26,1.37,38.43,-30.64
bvp_top,func,typical,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,all,leaf,3460,-1.29,-0.83,-0.42,-0.07,0.00,0.07,0.40,0.77,1.37,-0.00
bvp_top,func,typical,all,clock_gate,7,-1.41,-1.38,-1.26,-0.85,-0.15,0.57,1.57,1.89,1.97,-0.02
bvp_top,func,typical,all,branch,5226,-227.65,-198.01,-195.97,-38.43,-31.60,-2.05,-0.10,2.82,38.43,-56.62
bvp_top,func,typical,functional,all,1822,-78.54,-3.80,-1.45,0.00,0.00,0.00,1.17,3.88,4.86,-0.06
bvp_top,func,typical,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,func,typical,functional,leaf,462,-1.11,-0.88,-0.47,-0.12,0.00,0.12,0.41,0.84,1.31,-0.00
bvp_top,func,typical,functional,branch,397,-78.54,-4.61,-3.75,-1.21,-0.13,0.97,3.83,4.19,4.86,-0.25
bvp_top,func,typical,scan_hop,all,3105,-3.15,-0.88,-0.45,-0.07,0.00,0.07,0.43,0.86,2.45,0.00
bvp_top,func,typical,scan_hop,leaf,2998,-1.29,-0.83,-0.40,-0.07,0.00,0.07,0.39,0.75,1.37,-0.00
bvp_top,func,typical,scan_hop,clock_gate,7,-1.41,-1.38,-1.26,-0.85,-0.15,0.57,1.57,1.89,1.97,-0.02
bvp_top,func,typical,scan_hop,branch,100,-3.15,-2.43,-1.28,-0.31,0.13,0.55,1.68,2.16,2.45,0.10
bvp_top,func,typical,macro,all,4729,-227.65,-198.31,-196.23,-188.61,-32.77,-2.05,-1.17,-1.17,38.43,-62.55
bvp_top,func,typical,macro,branch,4729,-227.65,-198.31,-196.23,-188.61,-32.77,-2.05,-1.17,-1.17,38.43,-62.55
bvp_top,shift,fast,all,all,9656,-178.94,-160.77,-151.24,-19.73,-0.20,0.00,0.28,1.45,30.91,-24.08
bvp_top,shift,fast,all,self,968,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,all,leaf,3460,-1.38,-0.89,-0.44,-0.08,0.00,0.08,0.43,0.83,1.48,-0.00
bvp_top,shift,fast,all,clock_gate,7,-1.36,-1.32,-1.17,-0.64,-0.48,0.66,1.61,1.91,1.98,0.03
bvp_top,shift,fast,all,branch,5221,-178.94,-161.12,-159.61,-30.91,-19.73,-5.31,0.00,2.85,30.91,-44.54
bvp_top,shift,fast,functional,all,1822,-58.34,-3.88,-1.75,-0.01,0.00,0.00,1.19,3.89,4.95,-0.09
bvp_top,shift,fast,functional,self,968,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,fast,functional,leaf,462,-1.19,-0.94,-0.50,-0.13,0.00,0.12,0.46,0.91,1.41,-0.00
bvp_top,shift,fast,functional,branch,392,-58.34,-5.19,-3.73,-1.62,-0.34,0.89,3.88,4.77,4.95,-0.42
bvp_top,shift,fast,scan_hop,all,3105,-3.83,-0.92,-0.47,-0.08,0.00,0.08,0.46,0.92,2.44,0.00
bvp_top,shift,fast,scan_hop,leaf,2998,-1.38,-0.87,-0.43,-0.07,0.00,0.07,0.41,0.80,1.48,-0.00
bvp_top,shift,fast,scan_hop,clock_gate,7,-1.36,-1.32,-1.17,-0.64,-0.48,0.66,1.61,1.91,1.98,0.03
bvp_top,shift,fast,scan_hop,branch,100,-3.83,-3.48,-1.20,-0.35,0.11,0.53,1.55,2.43,2.44,0.11
bvp_top,shift,fast,macro,all,4729,-178.94,-161.19,-159.87,-147.26,-19.73,-5.31,0.00,0.00,30.91,-49.14
bvp_top,shift,fast,macro,branch,4729,-178.94,-161.19,-159.87,-147.26,-19.73,-5.31,0.00,0.00,30.91,-49.14
bvp_top,shift,slow,all,all,9656,-311.43,-263.26,-261.50,-52.38,-0.04,0.06,4.22,4.22,56.60,-41.93
bvp_top,shift,slow,all,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,all,leaf,3457,-1.24,-0.80,-0.39,-0.07,0.00,0.07,0.38,0.74,1.32,-0.00
bvp_top,shift,slow,all,clock_gate,7,-1.71,-1.70,-1.64,-1.21,0.40,0.50,1.58,1.93,2.02,-0.10
bvp_top,shift,slow,all,branch,5223,-311.43,-263.58,-262.49,-56.60,-51.47,0.91,4.22,4.22,56.60,-77.52
bvp_top,shift,slow,functional,all,1822,-114.19,-4.06,-1.07,0.00,0.00,0.00,1.52,4.12,5.52,-0.02
bvp_top,shift,slow,functional,self,969,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,slow,functional,leaf,459,-1.07,-0.85,-0.44,-0.12,0.00,0.11,0.40,0.80,1.25,-0.00
bvp_top,shift,slow,functional,branch,394,-114.19,-4.76,-4.02,-0.90,0.17,1.33,3.98,4.97,5.52,-0.09
bvp_top,shift,slow,scan_hop,all,3105,-2.99,-0.84,-0.43,-0.07,0.00,0.07,0.42,0.84,3.37,-0.00
bvp_top,shift,slow,scan_hop,leaf,2998,-1.24,-0.78,-0.38,-0.07,0.00,0.07,0.37,0.71,1.32,-0.00
bvp_top,shift,slow,scan_hop,clock_gate,7,-1.71,-1.70,-1.64,-1.21,0.40,0.50,1.58,1.93,2.02,-0.10
bvp_top,shift,slow,scan_hop,branch,100,-2.99,-2.32,-1.22,-0.39,0.10,0.58,1.35,2.44,3.37,0.09
bvp_top,shift,slow,macro,all,4729,-311.43,-263.62,-262.65,-255.12,-52.38,0.91,4.22,4.22,56.60,-85.62
bvp_top,shift,slow,macro,branch,4729,-311.43,-263.62,-262.65,-255.12,-52.38,0.91,4.22,4.22,56.60,-85.62
bvp_top,shift,typical,all,all,9656,-227.65,-197.62,-192.51,-32.77,-1.17,0.00,0.26,1.37,38.43,-30.64
bvp_top,shift,typical,all,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,all,leaf,3460,-1.29,-0.83,-0.42,-0.07,0.00,0.07,0.40,0.77,1.37,-0.00
bvp_top,shift,typical,all,clock_gate,7,-1.41,-1.38,-1.26,-0.85,-0.15,0.57,1.57,1.89,1.97,-0.02
bvp_top,shift,typical,all,branch,5226,-227.65,-198.01,-195.97,-38.43,-31.60,-2.05,-0.10,2.82,38.43,-56.62
bvp_top,shift,typical,functional,all,1822,-78.54,-3.80,-1.45,0.00,0.00,0.00,1.17,3.88,4.86,-0.06
bvp_top,shift,typical,functional,self,963,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00,0.00
bvp_top,shift,typical,functional,leaf,462,-1.11,-0.88,-0.47,-0.12,0.00,0.12,0.41,0.84,1.31,-0.00
bvp_top,shift,typical,functional,branch,397,-78.54,-4.61,-3.75,-1.21,-0.13,0.97,3.83,4.19,4.86,-0.25
bvp_top,shift,typical,scan_hop,all,3105,-3.15,-0.88,-0.45,-0.07,0.00,0.07,0.43,0.86,2.45,0.00
bvp_top,shift,typical,scan_hop,leaf,2998,-1.29,-0.83,-0.40,-0.07,0.00,0.07,0.39,0.75,1.37,-0.00
bvp_top,shift,typical,scan_hop,clock_gate,7,-1.41,-1.38,-1.26,-0.85,-0.15,0.57,1.57,1.89,1.97,-0.02
bvp_top,shift,typical,scan_hop,branch,100,-3.15,-2.43,-1.28,-0.31,0.13,0.55,1.68,2.16,2.45,0.10
bvp_top,shift,typical,macro,all,4729,-227.65,-198.31,-196.23,-188.61,-32.77,-2.05,-1.17,-1.17,38.43,-62.55
bvp_top,shift,typical,macro,branch,4729,-227.65,-198.31,-196.23,-188.61,-32.77,-2.05,-1.17,-1.17,38.43,-62.55
