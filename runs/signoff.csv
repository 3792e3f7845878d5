name,figure,value
ddu_partition-base,bench_readout_latency_cycles,9
ddu_partition-base,cell_area_um2,6054.75
ddu_partition-base,core_area_um2,13829.4
ddu_partition-base,die_area_um2,14364
ddu_partition-base,excepted_endpoints,28
ddu_partition-base,exceptions,6
ddu_partition-base,hold_slack_ns,0.007846
ddu_partition-base,period_ns,1
ddu_partition-base,power_mw,56.795
ddu_partition-base,setup_slack_ns,0.004234
ddu_partition-base,synth_cells,30529
ddu_partition-base,timed_endpoints,34218
ddu_partition-base,wire_length_um,255466
ddu_partition-eco,bench_readout_latency_cycles,9
ddu_partition-eco,cell_area_um2,6055.04
ddu_partition-eco,core_area_um2,13829.4
ddu_partition-eco,die_area_um2,14364
ddu_partition-eco,excepted_endpoints,28
ddu_partition-eco,exceptions,6
ddu_partition-eco,hold_slack_ns,0.007847
ddu_partition-eco,period_ns,0.952
ddu_partition-eco,power_mw,59.2043
ddu_partition-eco,setup_slack_ns,0.004879
ddu_partition-eco,synth_cells,30529
ddu_partition-eco,timed_endpoints,34218
ddu_partition-eco,wire_length_um,255494
ddu_partition-metal,bench_readout_latency_cycles,9
ddu_partition-metal,cell_area_um2,6055.04
ddu_partition-metal,core_area_um2,13829.4
ddu_partition-metal,die_area_um2,14364
ddu_partition-metal,excepted_endpoints,28
ddu_partition-metal,exceptions,6
ddu_partition-metal,hold_slack_ns,0.007838
ddu_partition-metal,period_ns,0.952
ddu_partition-metal,power_mw,59.2135
ddu_partition-metal,setup_slack_ns,0.003927
ddu_partition-metal,synth_cells,30630
ddu_partition-metal,timed_endpoints,34238
ddu_partition-metal,wire_length_um,262258
ddu_top-base,bench_batch_cycles,32
ddu_top-base,bench_batch_cycles_conflict_worst,32
ddu_top-base,bench_batch_cycles_pairs_order,32
ddu_top-base,bench_batch_cycles_worst_order,32
ddu_top-base,cell_area_um2,6005.9
ddu_top-base,core_area_um2,148730
ddu_top-base,die_area_um2,150456
ddu_top-base,excepted_endpoints,511
ddu_top-base,exceptions,17
ddu_top-base,hold_slack_ns,0.004308
ddu_top-base,max_delays_ns,16
ddu_top-base,period_ns,1
ddu_top-base,power_mw,292.155
ddu_top-base,setup_slack_ns,0.007518
ddu_top-base,synth_cells,27162
ddu_top-base,timed_endpoints,34317
ddu_top-base,wire_length_um,538519
ddu_top-eco,bench_batch_cycles,32
ddu_top-eco,bench_batch_cycles_conflict_worst,32
ddu_top-eco,bench_batch_cycles_pairs_order,32
ddu_top-eco,bench_batch_cycles_worst_order,32
ddu_top-eco,cell_area_um2,6021.42
ddu_top-eco,core_area_um2,148730
ddu_top-eco,die_area_um2,150456
ddu_top-eco,excepted_endpoints,511
ddu_top-eco,exceptions,17
ddu_top-eco,hold_slack_ns,0.009935
ddu_top-eco,max_delays_ns,15.952
ddu_top-eco,period_ns,0.952
ddu_top-eco,power_mw,304.336
ddu_top-eco,setup_slack_ns,0.002222
ddu_top-eco,synth_cells,27162
ddu_top-eco,timed_endpoints,34317
ddu_top-eco,wire_length_um,538663
ddu_top-metal,bench_batch_cycles,32
ddu_top-metal,bench_batch_cycles_conflict_worst,32
ddu_top-metal,bench_batch_cycles_pairs_order,32
ddu_top-metal,bench_batch_cycles_worst_order,32
ddu_top-metal,cell_area_um2,6021.42
ddu_top-metal,core_area_um2,148730
ddu_top-metal,die_area_um2,150456
ddu_top-metal,excepted_endpoints,511
ddu_top-metal,exceptions,17
ddu_top-metal,hold_slack_ns,0.009367
ddu_top-metal,max_delays_ns,15.952
ddu_top-metal,period_ns,0.952
ddu_top-metal,power_mw,304.381
ddu_top-metal,setup_slack_ns,0.000578
ddu_top-metal,synth_cells,27115
ddu_top-metal,timed_endpoints,34335
ddu_top-metal,wire_length_um,550436
