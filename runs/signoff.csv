name,figure,value
dsc,bench_apex_cycles_per_voxel,25.287
dsc,bench_range_lanes,4
dsc,bench_resident_cycles_per_voxel,16
dsc,bench_resident_end_ns,70680.5
dsc,bench_resident_start_ns,49176.5
dsc,cell_area_um2,10083
dsc,core_area_um2,28915.9
dsc,die_area_um2,30425.7
dsc,excepted_endpoints,1608
dsc,exceptions,7
dsc,hold_slack_ns,0.006882
dsc,max_delays_ns,1
dsc,period_ns,1
dsc,power_mw,83.9027
dsc,resident_lane_cycles_per_voxel,64
dsc,setup_slack_ns,0.009466
dsc,synth_cells,62591
dsc,timed_endpoints,68445
dsc,wire_length_um,467784
