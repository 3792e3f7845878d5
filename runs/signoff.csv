name,figure,value
ddu_partition-base,bench_readout_latency_cycles,9
ddu_partition-base,cell_area_um2,5925.59
ddu_partition-base,core_area_um2,13618
ddu_partition-base,die_area_um2,14136
ddu_partition-base,excepted_endpoints,28
ddu_partition-base,exceptions,6
ddu_partition-base,hold_slack_ns,0.005754
ddu_partition-base,period_ns,1
ddu_partition-base,power_mw,56.643
ddu_partition-base,setup_slack_ns,0.005728
ddu_partition-base,synth_cells,29504
ddu_partition-base,timed_endpoints,34212
ddu_partition-base,wire_length_um,252524
ddu_partition-eco,bench_readout_latency_cycles,9
ddu_partition-eco,cell_area_um2,5925.47
ddu_partition-eco,core_area_um2,13618
ddu_partition-eco,die_area_um2,14136
ddu_partition-eco,excepted_endpoints,28
ddu_partition-eco,exceptions,6
ddu_partition-eco,hold_slack_ns,0.005754
ddu_partition-eco,period_ns,0.952
ddu_partition-eco,power_mw,59.0432
ddu_partition-eco,setup_slack_ns,0.005728
ddu_partition-eco,synth_cells,29504
ddu_partition-eco,timed_endpoints,34212
ddu_partition-eco,wire_length_um,252528
ddu_top-base,bench_batch_cycles,32
ddu_top-base,bench_batch_cycles_worst_order,47.79
ddu_top-base,cell_area_um2,5810.19
ddu_top-base,core_area_um2,146574
ddu_top-base,die_area_um2,148291
ddu_top-base,excepted_endpoints,511
ddu_top-base,exceptions,17
ddu_top-base,hold_slack_ns,0.001737
ddu_top-base,max_delays_ns,16
ddu_top-base,period_ns,1
ddu_top-base,power_mw,290.474
ddu_top-base,setup_slack_ns,0.026108
ddu_top-base,synth_cells,27119
ddu_top-base,timed_endpoints,34253
ddu_top-base,wire_length_um,529359
ddu_top-eco,bench_batch_cycles,32
ddu_top-eco,bench_batch_cycles_worst_order,47.79
ddu_top-eco,cell_area_um2,5810.9
ddu_top-eco,core_area_um2,146574
ddu_top-eco,die_area_um2,148291
ddu_top-eco,excepted_endpoints,511
ddu_top-eco,exceptions,17
ddu_top-eco,hold_slack_ns,0.001594
ddu_top-eco,max_delays_ns,15.952
ddu_top-eco,period_ns,0.952
ddu_top-eco,power_mw,302.556
ddu_top-eco,setup_slack_ns,0.006384
ddu_top-eco,synth_cells,27119
ddu_top-eco,timed_endpoints,34253
ddu_top-eco,wire_length_um,529408
