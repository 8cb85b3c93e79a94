name,figure,value
xpc_lane,bench_latency_cycles,8
xpc_lane,bench_symbols_per_cycle_per_phase,8
xpc_lane,cell_area_um2,2396.41
xpc_lane,core_area_um2,13941.7
xpc_lane,die_area_um2,14056.5
xpc_lane,excepted_endpoints,244
xpc_lane,exceptions,8
xpc_lane,hold_slack_ns,0.004199
xpc_lane,max_delays_ns,1
xpc_lane,period_ns,1
xpc_lane,power_mw,129.609
xpc_lane,setup_slack_ns,0.015607
xpc_lane,synth_cells,13024
xpc_lane,timed_endpoints,18852
xpc_lane,wire_length_um,171053
xpc_top,bench_latency_cycles,8
xpc_top,bench_symbols_per_cycle_per_phase,8
xpc_top,cell_area_um2,2105.51
xpc_top,core_area_um2,155544
xpc_top,die_area_um2,155873
xpc_top,excepted_endpoints,144
xpc_top,exceptions,6
xpc_top,hold_slack_ns,0.001919
xpc_top,max_delays_ns,1
xpc_top,period_ns,1
xpc_top,power_mw,270.047
xpc_top,setup_slack_ns,0.166947
xpc_top,synth_cells,5880
xpc_top,timed_endpoints,16506
xpc_top,wire_length_um,641481
xpc_top-trim,bench_latency_cycles,8
xpc_top-trim,bench_symbols_per_cycle_per_phase,8
xpc_top-trim,cell_area_um2,2337.39
xpc_top-trim,core_area_um2,155544
xpc_top-trim,die_area_um2,155873
xpc_top-trim,excepted_endpoints,144
xpc_top-trim,exceptions,6
xpc_top-trim,hold_slack_ns,0.006499
xpc_top-trim,max_delays_ns,1
xpc_top-trim,period_ns,1
xpc_top-trim,power_mw,271.33
xpc_top-trim,setup_slack_ns,0.030777
xpc_top-trim,synth_cells,5880
xpc_top-trim,timed_endpoints,16506
xpc_top-trim,wire_length_um,622571
