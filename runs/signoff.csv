name,figure,value
mahogany_tgp,bench_cycles,11367
mahogany_tgp,bench_lane_symbols_per_cycle,0.5026
mahogany_tgp,bench_tile_symbols_per_cycle,0.4621
mahogany_tgp,bench_workload_end_ns,12641.2
mahogany_tgp,bench_workload_start_ns,1084.2
mahogany_tgp,cell_area_um2,8732.33
mahogany_tgp,core_area_um2,31236.1
mahogany_tgp,die_area_um2,32812.3
mahogany_tgp,excepted_endpoints,734
mahogany_tgp,exceptions,17
mahogany_tgp,hold_slack_ns,0.005524
mahogany_tgp,max_delays_ns,1.111
mahogany_tgp,period_ns,1.111
mahogany_tgp,power_mw,65.7765
mahogany_tgp,setup_slack_ns,0.005728
mahogany_tgp,synth_cells,52131
mahogany_tgp,timed_endpoints,30670
mahogany_tgp,wire_length_um,527602
