name,figure,value
oaken_ha,bench_accept_gbps,28.803
oaken_ha,bench_cycles,6683
oaken_ha,bench_issue_gbps,28.803
oaken_ha,bench_latency_cycles,8
oaken_ha,bench_single_id_accept_gbps,28.803
oaken_ha,bench_single_id_issue_gbps,28.803
oaken_ha,bench_window_end_ns,3715.74
oaken_ha,bench_window_start_ns,1440.41
oaken_ha,cell_area_um2,7707.63
oaken_ha,core_area_um2,27946.8
oaken_ha,die_area_um2,28679.9
oaken_ha,excepted_endpoints,9338
oaken_ha,exceptions,14
oaken_ha,hold_slack_ns,0.007559
oaken_ha,max_delays_ns,1.111
oaken_ha,period_ns,1.111
oaken_ha,power_mw,112.178
oaken_ha,setup_slack_ns,0.107354
oaken_ha,synth_cells,35204
oaken_ha,timed_endpoints,56579
oaken_ha,wire_length_um,504308
oaken_ha-eco1,bench_accept_gbps,28.803
oaken_ha-eco1,bench_cycles,6683
oaken_ha-eco1,bench_issue_gbps,28.803
oaken_ha-eco1,bench_latency_cycles,8
oaken_ha-eco1,bench_single_id_accept_gbps,28.803
oaken_ha-eco1,bench_single_id_issue_gbps,28.803
oaken_ha-eco1,bench_window_end_ns,3715.74
oaken_ha-eco1,bench_window_start_ns,1440.41
oaken_ha-eco1,cell_area_um2,7708.81
oaken_ha-eco1,core_area_um2,27946.8
oaken_ha-eco1,die_area_um2,28679.9
oaken_ha-eco1,excepted_endpoints,9344
oaken_ha-eco1,exceptions,14
oaken_ha-eco1,hold_slack_ns,0.00756
oaken_ha-eco1,max_delays_ns,1.111
oaken_ha-eco1,period_ns,1.111
oaken_ha-eco1,power_mw,112.179
oaken_ha-eco1,setup_slack_ns,0.109791
oaken_ha-eco1,synth_cells,36849
oaken_ha-eco1,timed_endpoints,56587
oaken_ha-eco1,wire_length_um,504559
oaken_ha_128,bench_accept_gbps,28.803
oaken_ha_128,bench_cycles,6752
oaken_ha_128,bench_issue_gbps,28.803
oaken_ha_128,bench_latency_cycles,8
oaken_ha_128,bench_single_id_accept_gbps,28.803
oaken_ha_128,bench_single_id_issue_gbps,28.803
oaken_ha_128,bench_window_end_ns,3715.74
oaken_ha_128,bench_window_start_ns,1440.41
oaken_ha_128,cell_area_um2,10494.7
oaken_ha_128,core_area_um2,32882
oaken_ha_128,die_area_um2,33676.8
oaken_ha_128,excepted_endpoints,12160
oaken_ha_128,exceptions,14
oaken_ha_128,hold_slack_ns,0.012954
oaken_ha_128,max_delays_ns,1.111
oaken_ha_128,period_ns,1.111
oaken_ha_128,power_mw,90.1987
oaken_ha_128,setup_slack_ns,0.106474
oaken_ha_128,synth_cells,50645
oaken_ha_128,timed_endpoints,71839
oaken_ha_128,wire_length_um,636459
oaken_ha_128-metal,bench_accept_gbps,28.803
oaken_ha_128-metal,bench_cycles,6752
oaken_ha_128-metal,bench_issue_gbps,28.803
oaken_ha_128-metal,bench_latency_cycles,8
oaken_ha_128-metal,bench_single_id_accept_gbps,28.803
oaken_ha_128-metal,bench_single_id_issue_gbps,28.803
oaken_ha_128-metal,bench_window_end_ns,3715.74
oaken_ha_128-metal,bench_window_start_ns,1440.41
oaken_ha_128-metal,cell_area_um2,10492.8
oaken_ha_128-metal,core_area_um2,32882
oaken_ha_128-metal,die_area_um2,33676.8
oaken_ha_128-metal,excepted_endpoints,12166
oaken_ha_128-metal,exceptions,14
oaken_ha_128-metal,hold_slack_ns,0.011603
oaken_ha_128-metal,max_delays_ns,1.111
oaken_ha_128-metal,period_ns,1.111
oaken_ha_128-metal,power_mw,89.9867
oaken_ha_128-metal,setup_slack_ns,0.073139
oaken_ha_128-metal,synth_cells,50900
oaken_ha_128-metal,timed_endpoints,71941
oaken_ha_128-metal,wire_length_um,642141
oaken_ha_128_rev,bench_accept_gbps,28.803
oaken_ha_128_rev,bench_cycles,6752
oaken_ha_128_rev,bench_issue_gbps,28.803
oaken_ha_128_rev,bench_latency_cycles,8
oaken_ha_128_rev,bench_single_id_accept_gbps,28.803
oaken_ha_128_rev,bench_single_id_issue_gbps,28.803
oaken_ha_128_rev,bench_window_end_ns,3715.74
oaken_ha_128_rev,bench_window_start_ns,1440.41
oaken_ha_128_rev,cell_area_um2,10567.8
oaken_ha_128_rev,core_area_um2,32882
oaken_ha_128_rev,die_area_um2,33676.8
oaken_ha_128_rev,excepted_endpoints,12166
oaken_ha_128_rev,exceptions,14
oaken_ha_128_rev,hold_slack_ns,0.011439
oaken_ha_128_rev,max_delays_ns,1.111
oaken_ha_128_rev,period_ns,1.111
oaken_ha_128_rev,power_mw,90.7691
oaken_ha_128_rev,setup_slack_ns,0.155225
oaken_ha_128_rev,synth_cells,50677
oaken_ha_128_rev,timed_endpoints,71943
oaken_ha_128_rev,wire_length_um,661711
oaken_ha_128_spares,bench_accept_gbps,28.803
oaken_ha_128_spares,bench_cycles,6752
oaken_ha_128_spares,bench_issue_gbps,28.803
oaken_ha_128_spares,bench_latency_cycles,8
oaken_ha_128_spares,bench_single_id_accept_gbps,28.803
oaken_ha_128_spares,bench_single_id_issue_gbps,28.803
oaken_ha_128_spares,bench_window_end_ns,3715.74
oaken_ha_128_spares,bench_window_start_ns,1440.41
oaken_ha_128_spares,cell_area_um2,10492.8
oaken_ha_128_spares,core_area_um2,32882
oaken_ha_128_spares,die_area_um2,33676.8
oaken_ha_128_spares,excepted_endpoints,12160
oaken_ha_128_spares,exceptions,14
oaken_ha_128_spares,hold_slack_ns,0.011603
oaken_ha_128_spares,max_delays_ns,1.111
oaken_ha_128_spares,period_ns,1.111
oaken_ha_128_spares,power_mw,89.9862
oaken_ha_128_spares,setup_slack_ns,0.07323
oaken_ha_128_spares,synth_cells,50645
oaken_ha_128_spares,timed_endpoints,71939
oaken_ha_128_spares,wire_length_um,641995
oaken_ha_1ghz,bench_accept_gbps,32
oaken_ha_1ghz,bench_cycles,7104
oaken_ha_1ghz,bench_issue_gbps,32
oaken_ha_1ghz,bench_latency_cycles,8
oaken_ha_1ghz,bench_single_id_accept_gbps,32
oaken_ha_1ghz,bench_single_id_issue_gbps,32
oaken_ha_1ghz,bench_window_end_ns,3400.5
oaken_ha_1ghz,bench_window_start_ns,1352.5
oaken_ha_1ghz,cell_area_um2,7818.04
oaken_ha_1ghz,core_area_um2,27946.8
oaken_ha_1ghz,die_area_um2,28679.9
oaken_ha_1ghz,excepted_endpoints,9344
oaken_ha_1ghz,exceptions,14
oaken_ha_1ghz,hold_slack_ns,0.012561
oaken_ha_1ghz,max_delays_ns,1
oaken_ha_1ghz,period_ns,1
oaken_ha_1ghz,power_mw,124.943
oaken_ha_1ghz,setup_slack_ns,0.051836
oaken_ha_1ghz,synth_cells,35838
oaken_ha_1ghz,timed_endpoints,56587
oaken_ha_1ghz,wire_length_um,518559
oaken_ha_64,bench_accept_gbps,28.803
oaken_ha_64,bench_cycles,6683
oaken_ha_64,bench_issue_gbps,28.803
oaken_ha_64,bench_latency_cycles,8
oaken_ha_64,bench_single_id_accept_gbps,28.803
oaken_ha_64,bench_single_id_issue_gbps,28.803
oaken_ha_64,bench_window_end_ns,3715.74
oaken_ha_64,bench_window_start_ns,1440.41
oaken_ha_64,cell_area_um2,7814.62
oaken_ha_64,core_area_um2,27946.8
oaken_ha_64,die_area_um2,28679.9
oaken_ha_64,excepted_endpoints,9344
oaken_ha_64,exceptions,14
oaken_ha_64,hold_slack_ns,0.010033
oaken_ha_64,max_delays_ns,1.111
oaken_ha_64,period_ns,1.111
oaken_ha_64,power_mw,112.908
oaken_ha_64,setup_slack_ns,0.082364
oaken_ha_64,synth_cells,35883
oaken_ha_64,timed_endpoints,56587
oaken_ha_64,wire_length_um,508960
oaken_ha_lp,bench_accept_gbps,28.803
oaken_ha_lp,bench_cycles,6683
oaken_ha_lp,bench_issue_gbps,28.803
oaken_ha_lp,bench_latency_cycles,8
oaken_ha_lp,bench_single_id_accept_gbps,28.803
oaken_ha_lp,bench_single_id_issue_gbps,28.803
oaken_ha_lp,bench_window_end_ns,3715.74
oaken_ha_lp,bench_window_start_ns,1440.41
oaken_ha_lp,cell_area_um2,7775.48
oaken_ha_lp,core_area_um2,27946.8
oaken_ha_lp,die_area_um2,28679.9
oaken_ha_lp,excepted_endpoints,9344
oaken_ha_lp,exceptions,14
oaken_ha_lp,hold_slack_ns,0.012333
oaken_ha_lp,max_delays_ns,1.111
oaken_ha_lp,period_ns,1.111
oaken_ha_lp,power_mw,88.4362
oaken_ha_lp,setup_slack_ns,0.077591
oaken_ha_lp,synth_cells,35875
oaken_ha_lp,timed_endpoints,56599
oaken_ha_lp,wire_length_um,515811
