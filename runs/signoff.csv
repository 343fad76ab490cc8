name,figure,value
figbird_wde,bench_failed_read_bytes,2048
figbird_wde,bench_open_latency_cycles,4
figbird_wde,bench_tx_gbytes_per_s,19.202
figbird_wde,cell_area_um2,22791.8
figbird_wde,core_area_um2,94630.5
figbird_wde,die_area_um2,95992.2
figbird_wde,excepted_endpoints,1806
figbird_wde,exceptions,10
figbird_wde,hold_slack_ns,0.004361
figbird_wde,max_delays_ns,0.941
figbird_wde,period_ns,0.941
figbird_wde,power_mw,107.777
figbird_wde,setup_slack_ns,0.03159
figbird_wde,synth_cells,97184
figbird_wde,timed_endpoints,171908
figbird_wde,wire_length_um,1.68694e+06
figbird_wde_eco1,bench_failed_read_bytes,1024
figbird_wde_eco1,bench_open_latency_cycles,4
figbird_wde_eco1,bench_tx_gbytes_per_s,19.202
figbird_wde_eco1,cell_area_um2,18373.6
figbird_wde_eco1,core_area_um2,84033.9
figbird_wde_eco1,die_area_um2,85316.6
figbird_wde_eco1,excepted_endpoints,1758
figbird_wde_eco1,exceptions,10
figbird_wde_eco1,hold_slack_ns,0.001219
figbird_wde_eco1,max_delays_ns,0.941
figbird_wde_eco1,period_ns,0.941
figbird_wde_eco1,power_mw,185.248
figbird_wde_eco1,setup_slack_ns,0.023182
figbird_wde_eco1,synth_cells,89908
figbird_wde_eco1,timed_endpoints,105856
figbird_wde_eco1,wire_length_um,1.39052e+06
