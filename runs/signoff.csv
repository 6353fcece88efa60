name,figure,value
hix,bench_hit_latency_cycles,7
hix,bench_hit_lookups_per_cycle,1
hix,bench_hit_lookups_resize_per_cycle,0.939
hix,bench_hit_updates_many_sets_per_cycle,0.5
hix,bench_hit_updates_one_set_per_cycle,0.5
hix,bench_hit_updates_per_cycle,0.5
hix,bench_idle_end_ns,27467.2
hix,bench_idle_start_ns,24967.2
hix,bench_load_end_ns,22574.1
hix,bench_load_requests_per_cycle,0.6704
hix,bench_load_start_ns,20642.8
hix,bench_miss_interval_cycles,20.8333
hix,cell_area_um2,10206
hix,core_area_um2,30527.8
hix,die_area_um2,30909.6
hix,excepted_endpoints,336
hix,exceptions,12
hix,hold_slack_ns,0.009952
hix,max_delays_ns,10.943
hix,period_ns,0.943
hix,power_mw,47.5097
hix,setup_slack_ns,0.007701
hix,synth_cells,62425
hix,timed_endpoints,53003
hix,wire_length_um,752975
