run,stage,core_clk_wns_ps,core_clk_tns_ps,hold_ps,overflow_tracks,drc,cell_area_um2,utilization_pct,record
floorplan_1,floorplan,,,,,,14699,52.4,floorplan_1.rst
place_1,detailed placement,-112.4,-26791,,,,16371,54.4,place_1.rst
place_2,detailed placement,-175.8,-29254,,,,16178,54.2,place_1.rst
place_3,detailed placement,68.9,0,,,,16185,54.2,place_2.rst
place_3_density_70,detailed placement,88.8,0,,426,,16137,54.1,place_2.rst
place_4,detailed placement,40.2,0,,283,,16154,54.1,place_2.rst
place_5,detailed placement,67.9,0,,464,,16156,54.1,place_2.rst
ci_1,detailed placement,57.5,0,,,,,54,rtl_pick_index.rst
ci_2,detailed placement,53.2,0,,,,,54,rtl_pick_index.rst
ci_3,detailed placement,53.2,0,,,,,54,rtl_pick_index.rst
ci_4,detailed placement,53.2,0,,,,,54,rtl_pick_index.rst
ci_5,detailed placement,63.0,0,,,,,,route_6.rst
route_1,GDS,43.7,0,shift -44.1 at FF (sign-off),0,0,18101,,route_1.rst
route_2,GDS,38.1,0,10.9 at TT,0,0,,,clock_tree.rst
route_3,GDS,32.3,0,9.9 at TT,0,0,,,clock_tree.rst
route_5,GDS,36.9,0,,0,0,,,clock_tree.rst
route_6,GDS,39.8,0,shift -3.8 at FF (sign-off),0,0,18195,56.6,route_6.rst
route_7a,GDS,41.6,0,,0,0,,,route_6.rst
route_7,GDS,46.0,0,shift -5.0 at FF (sign-off),0,0,18152,56.5,route_7.rst
ci_6,detailed placement,63.0,0,,,,,,route_7.rst
route_8a,GDS,17.3,0,TT +13.5 (project record),0,0,,,route_8.rst
route_8,GDS,17.3,0,TT +13.5 (project record),0,0,18367,56.8,route_8.rst
ci_8,detailed placement,64.0,0,,,,,,route_8.rst
route_9,GDS,17.3,0,TT +13.5 (project record),0,0,18367,56.8,release_1.rst
ci_10,detailed placement,64.0,0,,,,,,release_1.rst
eco1_a,ECO on routed database,,,,,3273,,,eco1_1.rst
eco1_b,ECO on routed database,-60.8,,,,0,,,eco1_1.rst
eco1_c,ECO on routed database,16.7,,FF +3.1 (stage check),,0,,,eco1_1.rst
eco1_d,ECO on routed database,-51.5,,,,0,,,eco1_1.rst
eco1_e,GDS,17.3,0,TT +9.5 (stage check),0,0,18374,56.8,eco1_1.rst
ci_12,detailed placement,64.0,0,,,,,,eco1_1.rst
ci_13,detailed placement,64.0,0,,,,,,release_5.rst
ci_14,detailed placement,64.0,0,,,,,,release_5.rst
gates_1,GDS,19.8,0,,0,0,16607,56.1,pass_1.rst
pass_1,GDS,28.4,0,TT +12.1 (project record),0,0,17008,56.0,pass_1.rst
pass_2,GDS,44.9,0,FF +3.2 (stage check),0,0,16736,56.1,pass_1.rst
ci_15,detailed placement,57.3,0,,,,,,pass_1.rst
ci_16,detailed placement,57.3,0,,,,,,pass_1.rst
area_1a,GDS,5.3,0,,,,16652,56.0,closure_2_0.rst
area_1,GDS,25.2,0,FF +7.8 (stage check),,,16558,55.8,closure_2_0.rst
area_2,GDS,,,FF +5.7 (stage check),,,15497,54.5,closure_2_0.rst
area_3,GDS,20.8,0,FF +8.2 (stage check),,,16268,55.5,closure_2_0.rst
pass_3,GDS,44.2,0,FF +7.3 (sign-off),,,15348,54.4,closure_2_0.rst
ci_17,detailed placement,67.9,0,,,,,,closure_2_0.rst
pass_4,GDS,44.2,0,FF +7.3 (sign-off),0,0,15348,54.4,closure_2_0.rst
ci_18,detailed placement,67.9,0,,,,,,closure_2_0.rst
release_7,GDS,44.2,0,FF +7.3 (sign-off),0,0,15348,54.4,release_7.rst
ci_19,detailed placement,,,,,,,,faults_2_1.rst
trial_1,GDS,39.5,0,FF +1.0 (sign-off),,,,55,faults_2_1.rst
trial_2,GDS,36.0,0,FF +3.7 (sign-off),,,,56,faults_2_1.rst
pass_5,GDS,50.1,0,FF +3.1 (sign-off),0,0,16375,56,faults_2_1.rst
ci_20,detailed placement,,,,,,,,faults_2_1.rst
trial_3,GDS,20.9,0,FF -0.003 (sign-off),0,0,16341,56,faults_2_1.rst
pass_6,GDS,20.9,0,FF +2.3 (sign-off),0,0,16343,56,faults_2_1.rst
ci_21,detailed placement,,,,,,,,faults_2_1.rst
release_8,GDS,20.9,0,FF +2.3 (sign-off),0,0,16343,56,release_8.rst
ci_22,detailed placement,,,,,,,,release_8.rst
ci_23,detailed placement,,,,,,,,port_stall_deep.rst
ci_24,detailed placement,,,,,,,,port_stall_deep.rst
trial_4,GDS,22.3,0,FF +3.3 (sign-off),,0,22791,55,pending_store.rst
ci_25,detailed placement,,,,,,,,pending_store.rst
pass_7,GDS,22.3,0,FF +4.4 (sign-off),,0,22792,55,pending_store.rst
ci_26,detailed placement,,,,,,,,pending_store.rst
