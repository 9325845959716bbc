name,figure,value
mahogany_tgp,bench_cycles,11367
mahogany_tgp,bench_lane_symbols_per_cycle,0.5026
mahogany_tgp,bench_tile_symbols_per_cycle,0.4621
mahogany_tgp,bench_workload_end_ns,12641.2
mahogany_tgp,bench_workload_start_ns,1084.2
mahogany_tgp,cell_area_um2,8836.56
mahogany_tgp,core_area_um2,31236.1
mahogany_tgp,die_area_um2,32812.3
mahogany_tgp,excepted_endpoints,718
mahogany_tgp,exceptions,17
mahogany_tgp,hold_slack_ns,0.004951
mahogany_tgp,max_delays_ns,1.111
mahogany_tgp,period_ns,1.111
mahogany_tgp,power_mw,65.5908
mahogany_tgp,setup_slack_ns,0.00098
mahogany_tgp,synth_cells,52576
mahogany_tgp,timed_endpoints,31222
mahogany_tgp,wire_length_um,533631
mahogany_tgp_1g,bench_cycles,11482
mahogany_tgp_1g,bench_lane_symbols_per_cycle,0.5026
mahogany_tgp_1g,bench_tile_symbols_per_cycle,0.4621
mahogany_tgp_1g,bench_workload_end_ns,11483
mahogany_tgp_1g,bench_workload_start_ns,1084
mahogany_tgp_1g,cell_area_um2,8836.56
mahogany_tgp_1g,core_area_um2,31236.1
mahogany_tgp_1g,die_area_um2,32812.3
mahogany_tgp_1g,excepted_endpoints,718
mahogany_tgp_1g,exceptions,17
mahogany_tgp_1g,hold_slack_ns,0.004987
mahogany_tgp_1g,max_delays_ns,1
mahogany_tgp_1g,period_ns,1
mahogany_tgp_1g,power_mw,69.9049
mahogany_tgp_1g,setup_slack_ns,0.001686
mahogany_tgp_1g,synth_cells,52576
mahogany_tgp_1g,timed_endpoints,31222
mahogany_tgp_1g,wire_length_um,533631
mahogany_tgp_eco,bench_cycles,11367
mahogany_tgp_eco,bench_lane_symbols_per_cycle,0.5026
mahogany_tgp_eco,bench_tile_symbols_per_cycle,0.4621
mahogany_tgp_eco,bench_workload_end_ns,12641.2
mahogany_tgp_eco,bench_workload_start_ns,1084.2
mahogany_tgp_eco,cell_area_um2,8821.06
mahogany_tgp_eco,core_area_um2,31236.1
mahogany_tgp_eco,die_area_um2,32812.3
mahogany_tgp_eco,excepted_endpoints,734
mahogany_tgp_eco,exceptions,17
mahogany_tgp_eco,hold_slack_ns,0.004671
mahogany_tgp_eco,max_delays_ns,1.111
mahogany_tgp_eco,period_ns,1.111
mahogany_tgp_eco,power_mw,65.6696
mahogany_tgp_eco,setup_slack_ns,0.015746
mahogany_tgp_eco,synth_cells,52489
mahogany_tgp_eco,timed_endpoints,30670
mahogany_tgp_eco,wire_length_um,572388
