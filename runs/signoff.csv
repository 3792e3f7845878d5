name,figure,value
ddu_partition-base,bench_readout_latency_cycles,9
ddu_partition-base,cell_area_um2,6062.51
ddu_partition-base,core_area_um2,13829.4
ddu_partition-base,die_area_um2,14364
ddu_partition-base,excepted_endpoints,28
ddu_partition-base,exceptions,6
ddu_partition-base,hold_slack_ns,0.008062
ddu_partition-base,period_ns,1
ddu_partition-base,power_mw,56.7717
ddu_partition-base,setup_slack_ns,0.002749
ddu_partition-base,synth_cells,30529
ddu_partition-base,timed_endpoints,34218
ddu_partition-base,wire_length_um,253921
ddu_partition-eco,bench_readout_latency_cycles,9
ddu_partition-eco,cell_area_um2,6062.04
ddu_partition-eco,core_area_um2,13829.4
ddu_partition-eco,die_area_um2,14364
ddu_partition-eco,excepted_endpoints,28
ddu_partition-eco,exceptions,6
ddu_partition-eco,hold_slack_ns,0.008058
ddu_partition-eco,period_ns,0.952
ddu_partition-eco,power_mw,59.1789
ddu_partition-eco,setup_slack_ns,0.002053
ddu_partition-eco,synth_cells,30529
ddu_partition-eco,timed_endpoints,34218
ddu_partition-eco,wire_length_um,253950
ddu_partition-fast,bench_readout_latency_cycles,9
ddu_partition-fast,cell_area_um2,6069.64
ddu_partition-fast,core_area_um2,13829.4
ddu_partition-fast,die_area_um2,14364
ddu_partition-fast,excepted_endpoints,28
ddu_partition-fast,exceptions,6
ddu_partition-fast,hold_slack_ns,0.007231
ddu_partition-fast,period_ns,0.869
ddu_partition-fast,power_mw,64.2198
ddu_partition-fast,setup_slack_ns,0.005469
ddu_partition-fast,synth_cells,30598
ddu_partition-fast,timed_endpoints,34258
ddu_partition-fast,wire_length_um,256399
ddu_partition-metal,bench_readout_latency_cycles,9
ddu_partition-metal,cell_area_um2,6062.04
ddu_partition-metal,core_area_um2,13829.4
ddu_partition-metal,die_area_um2,14364
ddu_partition-metal,excepted_endpoints,28
ddu_partition-metal,exceptions,6
ddu_partition-metal,hold_slack_ns,0.005062
ddu_partition-metal,period_ns,0.952
ddu_partition-metal,power_mw,59.1889
ddu_partition-metal,setup_slack_ns,0.002662
ddu_partition-metal,synth_cells,30630
ddu_partition-metal,timed_endpoints,34258
ddu_partition-metal,wire_length_um,261292
ddu_top-base,bench_batch_cycles,32
ddu_top-base,bench_batch_cycles_conflict_worst,32
ddu_top-base,bench_batch_cycles_pairs_order,32
ddu_top-base,bench_batch_cycles_stack_orders,32
ddu_top-base,bench_batch_cycles_stack_runs,32
ddu_top-base,bench_batch_cycles_worst_order,32
ddu_top-base,cell_area_um2,9704.9
ddu_top-base,core_area_um2,148730
ddu_top-base,die_area_um2,150456
ddu_top-base,excepted_endpoints,531
ddu_top-base,exceptions,17
ddu_top-base,hold_slack_ns,0.005118
ddu_top-base,max_delays_ns,16
ddu_top-base,period_ns,1
ddu_top-base,power_mw,296.963
ddu_top-base,setup_slack_ns,0.02623
ddu_top-base,synth_cells,50287
ddu_top-base,timed_endpoints,54445
ddu_top-base,wire_length_um,641719
ddu_top-eco,bench_batch_cycles,32
ddu_top-eco,bench_batch_cycles_conflict_worst,32
ddu_top-eco,bench_batch_cycles_pairs_order,32
ddu_top-eco,bench_batch_cycles_stack_orders,32
ddu_top-eco,bench_batch_cycles_stack_runs,32
ddu_top-eco,bench_batch_cycles_worst_order,32
ddu_top-eco,cell_area_um2,9748.23
ddu_top-eco,core_area_um2,148730
ddu_top-eco,die_area_um2,150456
ddu_top-eco,excepted_endpoints,531
ddu_top-eco,exceptions,17
ddu_top-eco,hold_slack_ns,0.009553
ddu_top-eco,max_delays_ns,15.952
ddu_top-eco,period_ns,0.952
ddu_top-eco,power_mw,309.376
ddu_top-eco,setup_slack_ns,0.007057
ddu_top-eco,synth_cells,50287
ddu_top-eco,timed_endpoints,54445
ddu_top-eco,wire_length_um,641998
ddu_top-fast,bench_batch_cycles,32
ddu_top-fast,bench_batch_cycles_conflict_worst,32
ddu_top-fast,bench_batch_cycles_pairs_order,32
ddu_top-fast,bench_batch_cycles_stack_orders,32
ddu_top-fast,bench_batch_cycles_stack_runs,32
ddu_top-fast,bench_batch_cycles_worst_order,32
ddu_top-fast,cell_area_um2,9883.2
ddu_top-fast,core_area_um2,148730
ddu_top-fast,die_area_um2,150456
ddu_top-fast,excepted_endpoints,531
ddu_top-fast,exceptions,17
ddu_top-fast,hold_slack_ns,0.005085
ddu_top-fast,max_delays_ns,15.869
ddu_top-fast,period_ns,0.869
ddu_top-fast,power_mw,335.954
ddu_top-fast,setup_slack_ns,0.01323
ddu_top-fast,synth_cells,50925
ddu_top-fast,timed_endpoints,54481
ddu_top-fast,wire_length_um,649249
ddu_top-metal,bench_batch_cycles,32
ddu_top-metal,bench_batch_cycles_conflict_worst,32
ddu_top-metal,bench_batch_cycles_pairs_order,32
ddu_top-metal,bench_batch_cycles_stack_orders,32
ddu_top-metal,bench_batch_cycles_stack_runs,32
ddu_top-metal,bench_batch_cycles_worst_order,32
ddu_top-metal,cell_area_um2,9748.23
ddu_top-metal,core_area_um2,148730
ddu_top-metal,die_area_um2,150456
ddu_top-metal,excepted_endpoints,531
ddu_top-metal,exceptions,17
ddu_top-metal,hold_slack_ns,0.00989
ddu_top-metal,max_delays_ns,15.952
ddu_top-metal,period_ns,0.952
ddu_top-metal,power_mw,309.427
ddu_top-metal,setup_slack_ns,0.006543
ddu_top-metal,synth_cells,50360
ddu_top-metal,timed_endpoints,54481
ddu_top-metal,wire_length_um,650513
