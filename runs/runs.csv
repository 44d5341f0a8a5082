run,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cells,area um2,utilization %
lane-place-1,68f5187,bvp_lane,place,-0.7,-0.7,-0.3,0.0997,,51821,7643.6,57.9
row-builder-place-1,68f5187,bvp_row_builder,place,-136.4,-16935.7,-1.0,0.0991,,43269,6395.1,54.1
row-builder-place-2,06a8bd6,bvp_row_builder,place,61.3,0.0,-3.5,0.0991,,42659,6236.2,53.5
lane-place-2,06a8bd6,bvp_lane,place,31.8,0.0,0.2,0.0997,,51823,7526.9,57.1
top-place-1,7da5a38,bvp_top,place,17.8,0.0,-8.9,0.0994,,14459,2065.3,71.0
