name,figure,value
figbird_wde,bench_open_latency_cycles,4
figbird_wde,bench_tx_gbytes_per_s,19.202
figbird_wde,cell_area_um2,18367.4
figbird_wde,core_area_um2,84033.9
figbird_wde,die_area_um2,85316.6
figbird_wde,excepted_endpoints,1758
figbird_wde,exceptions,10
figbird_wde,hold_slack_ns,0.001222
figbird_wde,max_delays_ns,0.941
figbird_wde,period_ns,0.941
figbird_wde,power_mw,185.245
figbird_wde,setup_slack_ns,0.023195
figbird_wde,synth_cells,89531
figbird_wde,timed_endpoints,105856
figbird_wde,wire_length_um,1.38692e+06
