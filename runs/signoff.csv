name,figure,value
tbd,bench_lanes,8
tbd,bench_map_cycles,1024
tbd,bench_sample_latency,2
tbd,bench_traceback_cycles,13
tbd,bench_traceback_starts_per_cycle,0.5
tbd,bench_workload_from_ns,59568
tbd,bench_workload_to_ns,76625.6
tbd,cell_area_um2,2.22517e+06
tbd,core_area_um2,7.92286e+06
tbd,die_area_um2,8.09947e+06
tbd,excepted_endpoints,63750
tbd,exceptions,33
tbd,hold_slack_ns,0.023475
tbd,lane_cycles_per_map,8192
tbd,max_delays_ns,58.333
tbd,period_ns,8.333
tbd,power_mw,223.981
tbd,setup_slack_ns,-0.146121
tbd,synth_cells,81404
tbd,timed_endpoints,112280
tbd,wire_length_um,1.0856e+07
