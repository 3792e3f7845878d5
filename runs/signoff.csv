name,figure,value
ddu_partition-base,bench_readout_latency_cycles,9
ddu_partition-base,cell_area_um2,6024.59
ddu_partition-base,core_area_um2,13829.4
ddu_partition-base,die_area_um2,14364
ddu_partition-base,excepted_endpoints,28
ddu_partition-base,exceptions,6
ddu_partition-base,hold_slack_ns,0.003393
ddu_partition-base,period_ns,1
ddu_partition-base,power_mw,56.7067
ddu_partition-base,setup_slack_ns,0.003625
ddu_partition-base,synth_cells,30529
ddu_partition-base,timed_endpoints,34218
ddu_partition-base,wire_length_um,255949
ddu_partition-eco,bench_readout_latency_cycles,9
ddu_partition-eco,cell_area_um2,6024.19
ddu_partition-eco,core_area_um2,13829.4
ddu_partition-eco,die_area_um2,14364
ddu_partition-eco,excepted_endpoints,28
ddu_partition-eco,exceptions,6
ddu_partition-eco,hold_slack_ns,0.005139
ddu_partition-eco,period_ns,0.952
ddu_partition-eco,power_mw,59.1121
ddu_partition-eco,setup_slack_ns,0.006168
ddu_partition-eco,synth_cells,30529
ddu_partition-eco,timed_endpoints,34218
ddu_partition-eco,wire_length_um,255962
ddu_top-base,bench_batch_cycles,32
ddu_top-base,bench_batch_cycles_conflict_worst,32
ddu_top-base,bench_batch_cycles_pairs_order,32
ddu_top-base,bench_batch_cycles_worst_order,32
ddu_top-base,cell_area_um2,5897.14
ddu_top-base,core_area_um2,148730
ddu_top-base,die_area_um2,150456
ddu_top-base,excepted_endpoints,511
ddu_top-base,exceptions,17
ddu_top-base,hold_slack_ns,0.003494
ddu_top-base,max_delays_ns,16
ddu_top-base,period_ns,1
ddu_top-base,power_mw,290.893
ddu_top-base,setup_slack_ns,0.012977
ddu_top-base,synth_cells,27162
ddu_top-base,timed_endpoints,34317
ddu_top-base,wire_length_um,536913
ddu_top-eco,bench_batch_cycles,32
ddu_top-eco,bench_batch_cycles_conflict_worst,32
ddu_top-eco,bench_batch_cycles_pairs_order,32
ddu_top-eco,bench_batch_cycles_worst_order,32
ddu_top-eco,cell_area_um2,5898.24
ddu_top-eco,core_area_um2,148730
ddu_top-eco,die_area_um2,150456
ddu_top-eco,excepted_endpoints,511
ddu_top-eco,exceptions,17
ddu_top-eco,hold_slack_ns,0.003499
ddu_top-eco,max_delays_ns,15.952
ddu_top-eco,period_ns,0.952
ddu_top-eco,power_mw,303.005
ddu_top-eco,setup_slack_ns,0.00744
ddu_top-eco,synth_cells,27162
ddu_top-eco,timed_endpoints,34317
ddu_top-eco,wire_length_um,536945
