name,figure,value
hix,bench_hit_latency_cycles,7
hix,bench_hit_lookups_per_cycle,1
hix,bench_hit_lookups_resize_per_cycle,0.9385
hix,bench_hit_updates_many_sets_per_cycle,0.5
hix,bench_hit_updates_one_set_per_cycle,0.5
hix,bench_hit_updates_per_cycle,0.5
hix,bench_idle_end_ns,27477.2
hix,bench_idle_start_ns,24977.2
hix,bench_load_end_ns,22583.5
hix,bench_load_requests_per_cycle,0.6704
hix,bench_load_start_ns,20652.2
hix,bench_miss_interval_cycles,20.8333
hix,bench_mover_error_answer_cycles,95
hix,bench_mover_error_freed_entry_cycles,30
hix,cell_area_um2,10506.4
hix,core_area_um2,30527.8
hix,die_area_um2,30909.6
hix,excepted_endpoints,336
hix,exceptions,12
hix,hold_slack_ns,0.009277
hix,max_delays_ns,10.943
hix,period_ns,0.943
hix,power_mw,49.1243
hix,setup_slack_ns,0.001957
hix,synth_cells,63296
hix,timed_endpoints,53423
hix,wire_length_um,784718
hix-eco1,bench_hit_latency_cycles,7
hix-eco1,bench_hit_lookups_per_cycle,1
hix-eco1,bench_hit_lookups_resize_per_cycle,0.939
hix-eco1,bench_hit_updates_many_sets_per_cycle,0.5
hix-eco1,bench_hit_updates_one_set_per_cycle,0.5
hix-eco1,bench_hit_updates_per_cycle,0.5
hix-eco1,bench_idle_end_ns,27467.2
hix-eco1,bench_idle_start_ns,24967.2
hix-eco1,bench_load_end_ns,22574.1
hix-eco1,bench_load_requests_per_cycle,0.6704
hix-eco1,bench_load_start_ns,20642.8
hix-eco1,bench_miss_interval_cycles,20.8333
hix-eco1,bench_mover_error_answer_cycles,95
hix-eco1,bench_mover_error_freed_entry_cycles,30
hix-eco1,cell_area_um2,10332.5
hix-eco1,core_area_um2,30527.8
hix-eco1,die_area_um2,30909.6
hix-eco1,excepted_endpoints,336
hix-eco1,exceptions,12
hix-eco1,hold_slack_ns,0.009576
hix-eco1,max_delays_ns,10.943
hix-eco1,period_ns,0.943
hix-eco1,power_mw,47.9585
hix-eco1,setup_slack_ns,0.007607
hix-eco1,synth_cells,69285
hix-eco1,timed_endpoints,53123
hix-eco1,wire_length_um,771287
