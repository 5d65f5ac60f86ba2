name,figure,value
sb_tile,bench_cycles,8595
sb_tile,bench_hot_mixed_stall_cycles,0
sb_tile,bench_one_partition_tuples_per_cycle,1
sb_tile,bench_page_latency_cycles,19
sb_tile,bench_page_wait_max_cycles,2069
sb_tile,bench_tile_burst_tuples_per_cycle,1.865
sb_tile,bench_tile_turn_tuples_per_cycle,2.0171
sb_tile,bench_tuples_per_cycle,4
sb_tile,bench_tuples_per_cycle_partition_order,2.4153
sb_tile,bench_tuples_per_cycle_spread,4
sb_tile,bench_window_end_ns,5588.63
sb_tile,bench_window_start_ns,2570.32
sb_tile,cell_area_um2,9426.93
sb_tile,core_area_um2,39504.6
sb_tile,die_area_um2,41057.3
sb_tile,excepted_endpoints,0
sb_tile,exceptions,4
sb_tile,hold_slack_ns,0.010019
sb_tile,period_ns,0.888
sb_tile,power_mw,75.2892
sb_tile,setup_slack_ns,0.027424
sb_tile,synth_cells,39012
sb_tile,timed_endpoints,61020
sb_tile,wire_length_um,780060
sicklebill,bench_cycles,8595
sicklebill,bench_hot_mixed_stall_cycles,0
sicklebill,bench_one_partition_tuples_per_cycle,1
sicklebill,bench_page_latency_cycles,19
sicklebill,bench_page_wait_max_cycles,2069
sicklebill,bench_tile_burst_tuples_per_cycle,1.865
sicklebill,bench_tile_turn_tuples_per_cycle,2.0171
sicklebill,bench_tuples_per_cycle,4
sicklebill,bench_tuples_per_cycle_partition_order,2.4153
sicklebill,bench_tuples_per_cycle_spread,4
sicklebill,bench_window_end_ns,5588.63
sicklebill,bench_window_start_ns,2570.32
sicklebill,cell_area_um2,10355.9
sicklebill,core_area_um2,423067
sicklebill,die_area_um2,427518
sicklebill,excepted_endpoints,1437
sicklebill,exceptions,19
sicklebill,hold_slack_ns,0.00599
sicklebill,max_delays_ns,2.432
sicklebill,outline_aspect,2.48568
sicklebill,period_ns,0.888
sicklebill,power_mw,636.584
sicklebill,setup_slack_ns,0.000863
sicklebill,synth_cells,40100
sicklebill,timed_endpoints,64977
sicklebill,wire_length_um,1.85993e+06
