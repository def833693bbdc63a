name,figure,value
fulmar_em,bench_insert_commit_cycles,269
fulmar_em,bench_lookup_latency_cycles,12
fulmar_em,bench_lookups_per_cycle,3.999
fulmar_em,bench_traffic_end_ns,128689
fulmar_em,bench_traffic_start_ns,125860
fulmar_em,cell_area_um2,5027.13
fulmar_em,core_area_um2,104204
fulmar_em,die_area_um2,104212
fulmar_em,excepted_endpoints,16868
fulmar_em,exceptions,19
fulmar_em,hold_slack_ns,0.006297
fulmar_em,max_delays_ns,18.943
fulmar_em,period_ns,0.943
fulmar_em,power_mw,166.693
fulmar_em,setup_slack_ns,0.012958
fulmar_em,synth_cells,23823
fulmar_em,timed_endpoints,34644
fulmar_em,wire_length_um,679305
fulmar_em_eco,bench_insert_commit_cycles,269
fulmar_em_eco,bench_lookup_latency_cycles,12
fulmar_em_eco,bench_lookups_per_cycle,3.999
fulmar_em_eco,bench_traffic_end_ns,128689
fulmar_em_eco,bench_traffic_start_ns,125860
fulmar_em_eco,cell_area_um2,5036.38
fulmar_em_eco,core_area_um2,104204
fulmar_em_eco,die_area_um2,104212
fulmar_em_eco,excepted_endpoints,16868
fulmar_em_eco,exceptions,19
fulmar_em_eco,hold_slack_ns,0.01002
fulmar_em_eco,max_delays_ns,18.943
fulmar_em_eco,period_ns,0.943
fulmar_em_eco,power_mw,166.908
fulmar_em_eco,setup_slack_ns,0.009282
fulmar_em_eco,synth_cells,23823
fulmar_em_eco,timed_endpoints,34644
fulmar_em_eco,wire_length_um,679436
fulmar_shard,bench_insert_commit_cycles,269
fulmar_shard,bench_lookup_latency_cycles,12
fulmar_shard,bench_lookups_per_cycle,3.999
fulmar_shard,bench_traffic_end_ns,128689
fulmar_shard,bench_traffic_start_ns,125860
fulmar_shard,cell_area_um2,4016.88
fulmar_shard,core_area_um2,17706.8
fulmar_shard,die_area_um2,17995.8
fulmar_shard,excepted_endpoints,0
fulmar_shard,exceptions,1
fulmar_shard,hold_slack_ns,0.008425
fulmar_shard,period_ns,0.943
fulmar_shard,power_mw,33.2166
fulmar_shard,setup_slack_ns,0.009316
fulmar_shard,synth_cells,22565
fulmar_shard,timed_endpoints,25826
fulmar_shard,wire_length_um,305183
fulmar_shard_eco,bench_insert_commit_cycles,269
fulmar_shard_eco,bench_lookup_latency_cycles,12
fulmar_shard_eco,bench_lookups_per_cycle,3.999
fulmar_shard_eco,bench_traffic_end_ns,128689
fulmar_shard_eco,bench_traffic_start_ns,125860
fulmar_shard_eco,cell_area_um2,4017.02
fulmar_shard_eco,core_area_um2,17706.8
fulmar_shard_eco,die_area_um2,17995.8
fulmar_shard_eco,excepted_endpoints,0
fulmar_shard_eco,exceptions,1
fulmar_shard_eco,hold_slack_ns,0.008113
fulmar_shard_eco,period_ns,0.943
fulmar_shard_eco,power_mw,33.2353
fulmar_shard_eco,setup_slack_ns,0.008358
fulmar_shard_eco,synth_cells,22565
fulmar_shard_eco,timed_endpoints,25826
fulmar_shard_eco,wire_length_um,305123
