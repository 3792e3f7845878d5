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
