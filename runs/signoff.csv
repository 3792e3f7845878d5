name,figure,value
ddu_partition-base,bench_readout_latency_cycles,9
ddu_partition-base,cell_area_um2,5883.32
ddu_partition-base,core_area_um2,13137.5
ddu_partition-base,die_area_um2,13664
ddu_partition-base,excepted_endpoints,28
ddu_partition-base,exceptions,6
ddu_partition-base,hold_slack_ns,0.007993
ddu_partition-base,period_ns,1
ddu_partition-base,power_mw,56.825
ddu_partition-base,setup_slack_ns,0.004416
ddu_partition-base,synth_cells,29504
ddu_partition-base,timed_endpoints,34212
ddu_partition-base,wire_length_um,250706
ddu_partition-eco,bench_readout_latency_cycles,9
ddu_partition-eco,cell_area_um2,5883.26
ddu_partition-eco,core_area_um2,13137.5
ddu_partition-eco,die_area_um2,13664
ddu_partition-eco,excepted_endpoints,28
ddu_partition-eco,exceptions,6
ddu_partition-eco,hold_slack_ns,0.007993
ddu_partition-eco,period_ns,0.952
ddu_partition-eco,power_mw,59.2356
ddu_partition-eco,setup_slack_ns,0.007911
ddu_partition-eco,synth_cells,29504
ddu_partition-eco,timed_endpoints,34212
ddu_partition-eco,wire_length_um,250707
ddu_top-base,bench_batch_cycles,32
ddu_top-base,cell_area_um2,5868.48
ddu_top-base,core_area_um2,142418
ddu_top-base,die_area_um2,144111
ddu_top-base,excepted_endpoints,511
ddu_top-base,exceptions,17
ddu_top-base,hold_slack_ns,0.002158
ddu_top-base,max_delays_ns,16
ddu_top-base,period_ns,1
ddu_top-base,power_mw,291.425
ddu_top-base,setup_slack_ns,0.038967
ddu_top-base,synth_cells,27079
ddu_top-base,timed_endpoints,34253
ddu_top-base,wire_length_um,520574
