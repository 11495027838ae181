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
dsc8,bench_apex_cycles_per_voxel,21.37
dsc8,bench_range_lanes,8
dsc8,bench_resident_cycles_per_voxel,8
dsc8,bench_resident_end_ns,46590.5
dsc8,bench_resident_start_ns,35838.5
dsc8,cell_area_um2,11007.7
dsc8,core_area_um2,30568.6
dsc8,die_area_um2,32120.4
dsc8,excepted_endpoints,1608
dsc8,exceptions,7
dsc8,hold_slack_ns,0.006489
dsc8,max_delays_ns,1
dsc8,period_ns,1
dsc8,power_mw,90.7267
dsc8,resident_lane_cycles_per_voxel,64
dsc8,setup_slack_ns,0.011916
dsc8,synth_cells,69545
dsc8,timed_endpoints,70613
dsc8,wire_length_um,506225
