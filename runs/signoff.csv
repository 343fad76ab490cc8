name,figure,value
figbird_wde,bench_open_latency_cycles,4
figbird_wde,bench_tx_gbytes_per_s,19.202
figbird_wde,cell_area_um2,18152
figbird_wde,core_area_um2,84033.9
figbird_wde,die_area_um2,85316.6
figbird_wde,hold_slack_ns,-0.005005
figbird_wde,period_ns,0.941
figbird_wde,power_mw,185.714
figbird_wde,setup_slack_ns,0.060304
figbird_wde,synth_cells,90624
figbird_wde,wire_length_um,1.32912e+06
