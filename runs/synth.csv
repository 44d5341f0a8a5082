# Written by 'make synth-record' from build/<level>/synth/summary.tsv
run,commit,level,cells,flops,clock_gates,cell_area_um2,macro_area_um2,rvt,lvt,slvt,slvt_pct
synth-1,d389abb,bvp_lane,44752,8838,3,6480.0,779.7,40188,2364,2200,4.9
synth-1,9c6f9be,bvp_row_builder,36938,7396,7,5415.2,8255.6,28451,4843,3644,9.9
synth-1,7a3fd80,bvp_top,10742,3112,1,1557.4,0.0,10411,214,117,1.1
synth-2,0eff19a,bvp_lane,28274,8493,29,4608.4,779.7,23730,2675,1869,6.6
synth-2,0eff19a,bvp_row_builder,32316,7438,15,4924.8,8255.6,25914,3815,2587,8.0
synth-2,0eff19a,bvp_top,10715,3112,1,1556.3,0.0,10273,288,154,1.4
synth-3,d640b56,bvp_lane,28242,8493,29,4614.3,779.7,25183,1995,1064,3.8
synth-3,d640b56,bvp_row_builder,32339,7438,15,4917.2,8255.6,26509,3349,2481,7.7
synth-3,d640b56,bvp_top,10513,3117,1,1537.1,0.0,10199,223,91,0.9
synth-4,eee96ca,bvp_lane,30608,9293,33,4970.1,779.7,27417,1917,1274,4.2
synth-4,eee96ca,bvp_row_builder,37372,9066,19,5694.6,8255.6,31454,3378,2540,6.8
synth-4,eee96ca,bvp_top,10606,3117,1,1548.2,0.0,10136,266,204,1.9
synth-5,14087b3,bvp_lane,30689,9293,33,4975.5,779.7,27116,2276,1297,4.2
synth-5,14087b3,bvp_row_builder,36839,9083,27,5629.3,8255.6,30997,3210,2632,7.1
synth-5,14087b3,bvp_top,10606,3117,1,1548.2,0.0,10136,266,204,1.9
r15-dev,bc269c3,bvp_lane,35004,11358,45,5808.0,779.7,31487,2389,1128,3.2
r15-dev,bc269c3,bvp_row_builder,36839,9083,27,5629.3,8255.6,30997,3210,2632,7.1
r15-dev,bc269c3,bvp_top,10719,3122,1,1557.9,0.0,10121,298,300,2.8
clean-11,e3d7469,bvp_lane,34289,12140,73,5939.8,779.7,30761,2347,1181,3.4
clean-11,e3d7469,bvp_row_builder,41743,10711,31,6391.0,8255.6,34841,3741,3161,7.6
clean-11,e3d7469,bvp_top,10674,3122,1,1555.0,0.0,10097,348,229,2.1
clean-15,371486d,bvp_lane,37332,12956,77,6336.0,779.7,33810,2212,1310,3.5
clean-15,371486d,bvp_row_builder,41743,10711,31,6391.0,8255.6,34841,3741,3161,7.6
clean-15,371486d,bvp_top,10674,3122,1,1555.0,0.0,10097,348,229,2.1
