name,figure,value
pechora_mme,bench_cycles,2346
pechora_mme,bench_macs_per_beat,256
pechora_mme,bench_macs_per_cycle,240.5
pechora_mme,bench_window_end_ns,1517.12
pechora_mme,bench_window_start_ns,526.311
pechora_mme,cell_area_um2,1774.11
pechora_mme,core_area_um2,111362
pechora_mme,die_area_um2,111668
pechora_mme,excepted_endpoints,0
pechora_mme,exceptions,2
pechora_mme,hold_slack_ns,0.003518
pechora_mme,period_ns,0.909
pechora_mme,power_mw,235.907
pechora_mme,setup_slack_ns,0.008787
pechora_mme,synth_cells,5468
pechora_mme,throughput_share,0.939453
pechora_mme,timed_endpoints,12408
pechora_mme,wire_length_um,283003
pechora_tile,bench_cycles,2346
pechora_tile,bench_macs_per_beat,256
pechora_tile,bench_macs_per_cycle,240.5
pechora_tile,bench_window_end_ns,1517.12
pechora_tile,bench_window_start_ns,526.311
pechora_tile,cell_area_um2,5744.97
pechora_tile,core_area_um2,9424.95
pechora_tile,die_area_um2,9744.36
pechora_tile,excepted_endpoints,0
pechora_tile,exceptions,2
pechora_tile,hold_slack_ns,0.006334
pechora_tile,period_ns,0.909
pechora_tile,power_mw,19.1957
pechora_tile,setup_slack_ns,0.014203
pechora_tile,synth_cells,44389
pechora_tile,timed_endpoints,16586
pechora_tile,wire_length_um,172869
