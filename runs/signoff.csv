name,figure,value
dsc,bench_apex_cycles_per_voxel,25.287
dsc,bench_range_lanes,4
dsc,bench_resident_cycles_per_voxel,16
dsc,bench_resident_end_ns,70680.5
dsc,bench_resident_start_ns,49176.5
dsc,cell_area_um2,10141.8
dsc,core_area_um2,28915.9
dsc,die_area_um2,30425.7
dsc,excepted_endpoints,1608
dsc,exceptions,7
dsc,hold_slack_ns,0.005864
dsc,max_delays_ns,1
dsc,period_ns,1
dsc,power_mw,64.5298
dsc,resident_lane_cycles_per_voxel,64
dsc,setup_slack_ns,0.009927
dsc,synth_cells,63121
dsc,timed_endpoints,68337
dsc,wire_length_um,466557
dsc8,bench_apex_cycles_per_voxel,21.37
dsc8,bench_range_lanes,8
dsc8,bench_resident_cycles_per_voxel,8
dsc8,bench_resident_end_ns,46590.5
dsc8,bench_resident_start_ns,35838.5
dsc8,cell_area_um2,11045.6
dsc8,core_area_um2,30568.6
dsc8,die_area_um2,32120.4
dsc8,excepted_endpoints,1608
dsc8,exceptions,7
dsc8,hold_slack_ns,0.007208
dsc8,max_delays_ns,1
dsc8,period_ns,1
dsc8,power_mw,76.4593
dsc8,resident_lane_cycles_per_voxel,64
dsc8,setup_slack_ns,0.024432
dsc8,synth_cells,69909
dsc8,timed_endpoints,70706
dsc8,wire_length_um,510537
