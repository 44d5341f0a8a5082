run,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,utilization %
lane-place-1,68f5187,bvp_lane,place,-0.7,-0.7,-0.3,0.0997,,51821,7643.6,57.9
row-builder-place-1,68f5187,bvp_row_builder,place,-136.4,-16935.7,-1.0,0.0991,,43269,6395.1,54.1
row-builder-place-2,06a8bd6,bvp_row_builder,place,61.3,0.0,-3.5,0.0991,,42659,6236.2,53.5
lane-place-2,06a8bd6,bvp_lane,place,31.8,0.0,0.2,0.0997,,51823,7526.9,57.1
top-place-1,7da5a38,bvp_top,place,17.8,0.0,-8.9,0.0994,,14459,2065.3,71.0
lane-place-3,08f3110,bvp_lane,place,56.7,0.0,1.2,0.0997,,32027,5500.6,56.9
row-builder-place-3,08f3110,bvp_row_builder,place,49.9,0.0,1.2,0.0988,,37361,5751.6,53.5
top-place-2,08f3110,bvp_top,place,6.6,0.0,-9.5,0.0991,,14355,2066.1,70.4
lane-cts-1,08f3110,bvp_lane,cts,13.7,0.0,9.4,,,37803,6015.8,61.6
row-builder-cts-1,08f3110,bvp_row_builder,cts,-49.2,-75.7,-8.5,,,43716,6325.5,55.7
lane-place-4,eb2083b,bvp_lane,place,65.9,0.0,-4.3,0.0997,,32006,5464.0,56.6
lane-cts-2,eb2083b,bvp_lane,cts,18.1,0.0,6.4,,,36520,5879.4,60.3
lane-route-1,eb2083b,bvp_lane,route,35.4,0.0,5.6,1043,0,36991,5923.5,60.7
lane-final-1,eb2083b,bvp_lane,final,49.4,0.0,5.5,1043,0,36929,5918.1,60.7
row-builder-grt-1,08f3110,bvp_row_builder,grt,,,,25469,,,,
row-builder-grt-2,08f3110,bvp_row_builder,grt,,,,22948,,,,
row-builder-grt-3,70ac981,bvp_row_builder,grt,,,,237,,,,
lane-place-5,b9cde13,bvp_lane,place,33.1,0.0,-1.0,,,31953,5509.4,56.9
lane-cts-3,b9cde13,bvp_lane,cts,37.1,0.0,5.3,,,36841,5924.1,60.7
lane-final-2,b9cde13,bvp_lane,final,42.3,0.0,4.6,1207,0,37625,6045.5,61.7
row-builder-place-4,b9cde13,bvp_row_builder,place,49.5,0.0,3.8,,,36523,5698.1,53.3
row-builder-cts-2,b9cde13,bvp_row_builder,cts,-3.0,-3.0,-7.6,,,42539,6235.3,55.3
row-builder-final-1,b9cde13,bvp_row_builder,final,11.2,0.0,-50.6,148,0,45446,6501.7,56.3
top-place-3,b9cde13,bvp_top,place,3.1,0.0,-10.2,,,14571,2078.6,64.4
row-builder-final-2,c273dca,bvp_row_builder,final,10.4,0.0,-7.6,,0,45545,6507.1,56.3
lane-final-3,325e27e,bvp_lane,final,42.3,0.0,4.6,,0,37625,6045.5,61.7
top-final-1,325e27e-dirty,bvp_top,route,,,,,131,,,
top-final-2,325e27e-dirty,bvp_top,final,-77.1,-13823.1,-17.6,,0,24449,2981.4,65.1
top-final-3,325e27e-dirty,bvp_top,final,-83.8,-476.2,3.5,,0,16511,2260.5,62.1
lane-final-4,2953d4c,bvp_lane,final,18.9,0.0,2.1,,0,40755,6468.8,61.4
row-builder-final-3,2953d4c,bvp_row_builder,place,,,,,,,,
row-builder-final-4,2953d4c-dirty,bvp_row_builder,final,-31.5,-250.4,0.6,,1,50203,7350.7,55.8
row-builder-final-5,2953d4c-dirty,bvp_row_builder,final,-41.4,-104.3,2.0,,0,51230,7419.9,56.1
top-final-4,2953d4c-dirty,bvp_top,final,-4.1,-4.1,-0.2,,0,16797,2308.6,66.1
top-final-5,2953d4c-dirty,bvp_top,final,-4.4,-10.6,6.3,,0,27484,3395.3,66.9
top-final-6,2953d4c-dirty,bvp_top,final,25.1,0.0,-13.7,,0,16893,2328.2,66.1
top-final-7,2953d4c-dirty,bvp_top,final,17.9,0.0,-9.9,,0,19118,2479.5,66.2
top-final-8,2953d4c-dirty,bvp_top,final,26.3,0.0,-12.7,,0,16702,2318.3,66.1
top-final-9,2953d4c-dirty,bvp_top,final,26.3,0.0,-12.7,,0,16702,2318.3,66.1
top-final-10,2953d4c-dirty,bvp_top,final,10.6,0.0,5.2,,0,17112,2341.8,66.1
lane-final-5,f35b839-dirty,bvp_lane,final,29.3,0.0,2.9,,0,40312,6445.5,61.2
lane-cts-4,966b603,bvp_lane,cts,21.0,0.0,6.3,,,39766,6393.1,60.7
row-builder-cts-3,3e403d1-dirty,bvp_row_builder,cts,-17.2,-44.8,-13.6,,,48650,7242.4,55.4
row-builder-cts-4,f35b839-dirty,bvp_row_builder,cts,-39.8,-529.1,4.6,,,49707,7299.0,55.6
row-builder-route-1,f35b839-dirty,bvp_row_builder,route,-52.6,-244.4,0.9,,,50932,7412.6,56.0
row-builder-cts-5,1949f6a,bvp_row_builder,cts,15.7,0.0,6.1,,,50694,,
row-builder-cts-6,1949f6a,bvp_row_builder,cts,4.1,0.0,3.5,,,49097,7246.5,55.5
row-builder-route-2,1949f6a,bvp_row_builder,route,17.3,0.0,0.5,54,0,50312,7366.3,55.9
row-builder-final-6,1949f6a,bvp_row_builder,final,16.1,0.0,-1.5,54,0,50312,7366.3,55.9
lane-cts-5,455f275,bvp_lane,cts,7.2,0.0,5.7,,,40302,6429.3,61.0
row-builder-cts-7,455f275,bvp_row_builder,cts,-32.3,-145.8,6.2,,,50250,7366.7,55.9
lane-final-6,48fd173,bvp_lane,final,29.3,0.0,2.9,,0,40312,6445.5,61.2
row-builder-final-7,48fd173,bvp_row_builder,final,16.1,0.0,-1.5,,0,50312,7366.3,55.9
top-final-11,48fd173,bvp_top,final,3.7,0.0,5.1,,0,16473,2256.7,66.0
top-final-12,f0ea221,bvp_top,final,12.9,0.0,5.5,,0,17108,2320.5,66.1
row-builder-final-8,9fdb0e2,bvp_row_builder,final,17.6,0.0,1.3,,0,51780,7524.0,56.5
top-final-13,9fdb0e2,bvp_top,final,-0.5,-0.5,1.4,,0,16550,2284.3,66.0
row-builder-final-9,9fdb0e2 with cell_ready -min -15,bvp_row_builder,final,-3.2,-26.5,1.3,,0,51743,7528.7,56.5
top-final-14,9fdb0e2 without the top's cell_ready hold delay,bvp_top,final,9.6,0.0,-7.0,,0,16831,2357.6,66.1
row-builder-final-10,522ba6b,bvp_row_builder,final,16.0,0.0,3.6,,0,50408,7356.3,55.9
top-final-15,7d9e31a,bvp_top,final,18.1,0.0,5.5,,0,16944,2300.9,66.0
lane-final-7,83b49a5,bvp_lane,final,37.1,0.0,3.9,,0,40532,6481.5,61.5
top-final-16,7d9e31a,bvp_top,final,16.7,0.0,2.6,,0,16583,2280.2,66.0
row-builder-final-11,522ba6b with the port-buffer step,bvp_row_builder,final,-3.3,-3.3,0.5,,0,50420,7361.4,55.9
row-builder-final-12,3e969bd,bvp_row_builder,final,32.0,0.0,5.5,,0,50357,7391.7,56.0
lane-final-8,3e969bd,bvp_lane,final,31.3,0.0,5.2,,0,40556,6485.0,61.5
top-final-17,3e969bd,bvp_top,final,42.0,0.0,4.9,,0,16164,2244.9,66.0
eco-layout-1,60f9b65,bvp_lane-eco,final,35.8,0.0,5.2,,0,40579,6488.0,61.5
eco-layout-2,887c78a,bvp_lane-eco,final,28.6,0.0,3.2,,0,41392,6520.1,61.8
row-builder-final-13,2f40703,bvp_row_builder,final,32.0,0.0,5.5,,0,50357,7391.7,56.0
top-final-18,2f40703,bvp_top,final,42.6,0.0,4.2,,0,16416,2267.3,66.0
lane-final-9,e49b568,bvp_lane,final,28.5,0.0,3.4,,0,41368,6516.7,61.8
top-final-19,e49b568,bvp_top,final,36.9,0.0,1.0,,0,16534,2261.5,66.0
clean-3-lane-final,8abf1df,bvp_lane,final,28.5,0.0,3.4,,0,41368,6516.7,61.8
clean-3-row-builder-final,8abf1df,bvp_row_builder,final,32.0,0.0,5.5,,0,50357,7391.7,56.0
clean-3-top-final,8abf1df,bvp_top,final,36.9,0.0,1.0,,0,16534,2261.5,66.0
clean-3-lane-place,8abf1df,bvp_lane,place,49.0,0.0,-2.8,,,35170,5949.1,57.0
clean-3-row-builder-place,8abf1df,bvp_row_builder,place,67.1,0.0,-5.4,,,41238,6606.0,53.2
clean-3-top-place,8abf1df,bvp_top,place,84.7,0.0,-8.7,,,14340,2065.1,65.8
clean-3-eco-layout,8abf1df,bvp_lane-eco,final,28.6,0.0,3.2,,0,41392,6520.1,61.8
spares-1-lane-reference,9d921ec,bvp_lane,place,49.0,0.0,-2.8,,,35170,5949.1,57.0
spares-1-row-builder-reference,9d921ec,bvp_row_builder,place,67.1,0.0,-5.4,,,41238,6606.0,53.2
spares-1-top-reference,9d921ec,bvp_top,place,84.7,0.0,-8.7,,,14340,2065.1,65.8
spares-1-lane-place,b545f9a,bvp_lane,place,31.0,0.0,-3.6,,,35275,5994.8,57.4
spares-1-row-builder-place,b545f9a,bvp_row_builder,place,43.8,0.0,-5.2,,,41643,6658.9,53.4
spares-1-top-place,b545f9a,bvp_top,place,67.1,0.0,-8.7,,,14984,2151.5,65.9
respin-lane-1,889d17c,bvp_lane,final,33.1,,5.5,,0,38666,,
respin-lane-2,889d17c,bvp_lane,final,33.6,,9.0,,,37810,,
respin-lane-3,889d17c,bvp_lane,final,37.3,,8.1,,,37278,,
respin-lane-4,3b2e32c,bvp_lane,final,23.4,,5.0,,,37714,,
respin-lane-5,3b2e32c,bvp_lane,final,23.4,,5.0,,,37714,,
respin-lane-6,3b2e32c,bvp_lane,final,16.9,,8.5,,,37237,,
respin-lane-7,7211a1d,bvp_lane,final,35.5,,8.5,,,37231,,
respin-lane-8,7211a1d,bvp_lane,final,35.5,,12.1,,,37274,,
respin-lane-9,39b5b7c,bvp_lane,final,35.5,,12.1,,,37274,,
respin-row-builder-1,889d17c,bvp_row_builder,final,19.4,,-1.6,,,47503,,
respin-row-builder-2,889d17c,bvp_row_builder,final,14.9,,7.7,,,48197,,
respin-row-builder-3,889d17c,bvp_row_builder,final,15.3,,3.8,,,46161,,
respin-row-builder-4,3b2e32c,bvp_row_builder,final,-18.9,,8.3,,,47072,,
respin-row-builder-5,3b2e32c,bvp_row_builder,final,-8.0,-12.8,8.3,,,47071,,
respin-row-builder-6,3b2e32c,bvp_row_builder,final,-8.0,-12.8,8.3,,,47071,,
respin-row-builder-7,3b2e32c,bvp_row_builder,final,14.4,,8.1,,,46572,,
respin-row-builder-8,7211a1d,bvp_row_builder,final,35.1,,8.1,,,46541,,
respin-row-builder-9,7211a1d,bvp_row_builder,final,35.1,,8.1,,,46541,,
respin-top-1,889d17c,bvp_top,final,38.2,,3.8,,0,15778,,
respin-top-2,3b2e32c,bvp_top,final,3.4,,8.4,,,16700,,
respin-top-3,7211a1d,bvp_top,final,40.3,,8.1,,,16958,,
respin-top-4,7211a1d,bvp_top,final,33.1,,8.2,,,16936,,
spares-2-top-place,60eb6bc,bvp_top,place,89.1,0.0,-8.6,,,15246,2187.3,65.9
clean-4-lane-final,60eb6bc,bvp_lane,final,35.5,0.0,12.1,,0,37274,6238.4,59.4
clean-4-row-builder-final,60eb6bc,bvp_row_builder,final,35.1,0.0,8.1,,0,46541,7112.4,55.0
clean-4-top-final,60eb6bc,bvp_top,final,36.4,0.0,8.1,,0,17342,2375.2,66.1
clean-4-lane-place,60eb6bc,bvp_lane,place,31.0,0.0,-3.6,,,35275,5994.8,57.4
clean-4-row-builder-place,60eb6bc,bvp_row_builder,place,43.8,0.0,-5.2,,,41643,6658.9,53.4
clean-4-top-place,60eb6bc,bvp_top,place,89.1,0.0,-8.6,,,15246,2187.3,65.9
clean-4-eco-layout,60eb6bc,bvp_lane-eco,final,35.9,0.0,12.1,,0,37312,6242.6,59.5
clean-6-lane-final,b131794,bvp_lane,final,35.5,0.0,12.1,,0,37274,6238.4,59.4
clean-6-row-builder-final,b131794,bvp_row_builder,final,35.1,0.0,8.1,,0,46541,7112.4,55.0
clean-6-top-final,b131794,bvp_top,final,36.4,0.0,8.1,,0,17342,2375.2,66.1
clean-6-top-metal-base,b131794,bvp_top,metal,34.6,,7.0,,0,17342,2375.2,66.1
clean-6-top-metal-cutoff,b131794,bvp_top-eco,metal,34.5,,7.0,,0,17342,2375.2,66.1
r13-dev-lane-1,uncommitted,bvp_lane,cts (stopped),,,,,,,,
r13-dev-lane-2,uncommitted,bvp_lane,cts (stopped),,,,,,,,
r13-dev-lane-3,uncommitted,bvp_lane,final,41.5,0.0,12.1,,0,36825,6157.2,58.8
r13-dev-row-builder-1,uncommitted,bvp_row_builder,final,35.6,0.0,4.8,,0,44426,6937.2,54.4
r13-dev-top-1,uncommitted,bvp_top,final,38.9,0.0,8.1,,0,17260,2357.6,66.1
clean-7-lane-final,eafd467,bvp_lane,final,41.5,0.0,9.1,,0,36793,6157.0,58.8
clean-7-row-builder-final,eafd467,bvp_row_builder,final,34.3,0.0,4.5,,0,44607,6947.8,54.4
clean-7-top-final,eafd467,bvp_top,final,30.9,0.0,8.1,,0,17134,2348.0,66.1
r13-dev-row-builder-trim,7c9d0d7,bvp_row_builder,final,26.2,0.0,5.5,,0,44607,,54.4
clean-8-lane-final,55083b2,bvp_lane,final,41.5,0.0,9.1,,0,36793,6157.0,58.8
clean-8-row-builder-final,55083b2,bvp_row_builder,final,34.3,0.0,4.5,,0,44607,6947.8,54.4
clean-8-top-final,55083b2,bvp_top,final,30.9,0.0,8.1,,0,17134,2348.0,66.1
r14-dev-lane-final,uncommitted,bvp_lane,final,37.4,0.0,9.1,,0,38007,6750.1,63.7
r14-dev-top-final,uncommitted,bvp_top,final,35.7,0.0,8.2,,0,17189,2364.5,66.1
clean-9-lane-final,0230fdc,bvp_lane,final,37.4,0.0,9.1,,0,38007,6750.1,63.7
clean-9-row-builder-final,0230fdc,bvp_row_builder,final,34.3,0.0,4.5,,0,44607,6947.8,54.4
clean-9-top-final,0230fdc,bvp_top,final,35.7,0.0,8.2,,0,17189,2364.5,66.1
r15-dev-lane-final,bc269c3,bvp_lane,final,41.4,0.0,9.1,,0,40986,7166.5,67.2
r15-dev-top-final,bc269c3,bvp_top,final,34.5,0.0,8.1,,0,17570,2394.2,66.1
clean-10-lane-final,cdf2f28,bvp_lane,final,41.4,0.0,9.1,,0,40986,7166.5,67.2
clean-10-row-builder-final,cdf2f28,bvp_row_builder,final,34.3,0.0,4.5,,0,44607,6947.8,54.4
clean-10-top-final,cdf2f28,bvp_top,final,34.5,0.0,8.1,,0,17570,2394.2,66.1
clean-10-eco-layout,d28388d,bvp_lane-eco,final,41.4,0.0,8.1,,0,41008,7170.6,67.3
release-1-lane-final,ca709a9,bvp_lane,final,41.4,0.0,9.1,,0,40986,7166.5,67.2
release-1-row-builder-final,ca709a9,bvp_row_builder,final,34.3,0.0,4.5,,0,44607,6947.8,54.4
release-1-top-final,ca709a9,bvp_top,final,34.5,0.0,8.1,,0,17570,2394.2,66.1
release-1-eco-layout,ca709a9,bvp_lane-eco,final,41.4,0.0,8.1,,0,41008,7170.6,67.3
dev-16-lane-final,35422f0,bvp_lane,final,40.1,0.0,9.3,,0,42758,7481.0,69.9
dev-16-row-builder-final,35422f0,bvp_row_builder,final,17.9,0.0,8.2,,0,57532,8901.1,61.3
dev-16-top-final,35422f0,bvp_top,final,36.2,0.0,8.1,,0,17468,2380.7,66.1
dev-17-lane-final,00fbadd,bvp_lane,final,37.3,0.0,9.2,,0,40726,7413.5,69.3
dev-17-row-builder-final,00fbadd,bvp_row_builder,final,15.1,0.0,9.2,,0,51187,7896.4,57.8
dev-17-top-final,00fbadd,bvp_top,final,36.1,0.0,8.2,,0,17404,2372.3,66.1
clean-11-lane-final,e3d7469,bvp_lane,final,37.3,0.0,9.2,,0,40726,7413.5,69.3
clean-11-row-builder-final,e3d7469,bvp_row_builder,final,36.0,0.0,3.1,,0,50733,7880.2,57.7
clean-11-top-final,e3d7469,bvp_top,final,53.2,0.0,8.4,,0,17431,2377.9,66.1
clean-11-eco-layout-first,e3d7469,bvp_lane-eco,final,-126.6,-1183.9,9.2,,,40754,7418.0,69.3
clean-11-eco-layout,2de1208,bvp_lane-eco,final,37.3,0.0,9.3,,0,40772,7418.5,69.3
dev-18-lane-final,29aca50,bvp_lane,final,37.3,0.0,9.2,,0,40726,7413.5,69.3
dev-18-row-builder-final,29aca50,bvp_row_builder,final,36.0,0.0,3.1,,0,50733,7880.2,57.7
dev-18-top-final,29aca50,bvp_top,final,53.2,0.0,8.4,,0,17431,2377.9,66.1
dev-18-eco-layout,2de1208,bvp_lane-eco,final,37.3,0.0,9.3,,0,40772,7418.5,69.3
clean-12-lane-final,9fdb431,bvp_lane,final,37.3,0.0,9.2,,0,40726,7413.5,69.3
clean-12-row-builder-final,9fdb431,bvp_row_builder,final,36.0,0.0,3.1,,0,50733,7880.2,57.7
clean-12-top-final,9fdb431,bvp_top,final,53.2,0.0,8.4,,0,17431,2377.9,66.1
clean-12-eco-layout,9fdb431,bvp_lane-eco,final,37.3,0.0,9.3,,0,40772,7418.5,69.3
release-2-eco-layout,e04fddc,bvp_lane-eco,final,37.3,0.0,9.3,,0,40772,7418.5,69.3
clean-15-lane-final,371486d,bvp_lane,final,35.8,0.0,9.2,,0,43234,7814.1,72.6
clean-15-row-builder-final,371486d,bvp_row_builder,final,36.0,0.0,3.1,,0,50733,7880.2,57.7
clean-15-top-final,371486d,bvp_top,final,49.8,0.0,8.2,,0,17197,2357.2,66.1
clean-15-eco-layout,371486d,bvp_lane-eco,final,35.9,0.0,9.1,,0,43258,7817.0,72.7
dev-19-lane-final,992fb4b,bvp_lane,final,35.8,0.0,9.2,,0,43234,7814.1,72.6
dev-19-row-builder-final,992fb4b,bvp_row_builder,final,36.0,0.0,3.1,,0,50733,7880.2,57.7
dev-19-top-final,992fb4b,bvp_top,final,49.8,0.0,8.2,,0,17197,2357.2,66.1
dev-19-eco-layout-first,992fb4b,bvp_lane-eco,final (eco-check failed: 157 cells added),35.7,0.0,9.1,,,43267,7818.1,72.7
dev-19-eco-layout,5394a55,bvp_lane-eco,final,35.9,0.0,9.1,,0,43258,7817.0,72.7
clean-13,5394a55,all levels,sign-off (stopped after 16 minutes),,,,,,,,
clean-14,dd34689,all levels,sign-off (stopped after 17 minutes),,,,,,,,
