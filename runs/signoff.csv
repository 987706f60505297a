name,figure,value
tbd,bench_lanes,8
tbd,bench_map_cycles,1024
tbd,bench_sample_latency,2
tbd,bench_traceback_cycles,13
tbd,bench_traceback_starts_per_cycle,0.5
tbd,bench_workload_from_ns,59568
tbd,bench_workload_to_ns,76625.6
tbd,cell_area_um2,2.29683e+06
tbd,core_area_um2,7.92286e+06
tbd,die_area_um2,8.09947e+06
tbd,excepted_endpoints,64780
tbd,exceptions,33
tbd,hold_slack_ns,0.042933
tbd,lane_cycles_per_map,8192
tbd,max_delays_ns,58.333
tbd,period_ns,8.333
tbd,power_mw,227.166
tbd,setup_slack_ns,0.037202
tbd,synth_cells,83260
tbd,timed_endpoints,112334
tbd,wire_length_um,1.06202e+07
