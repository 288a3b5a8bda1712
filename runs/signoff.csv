name,figure,value
totana_psx,bench_rx_beats_per_9_cycles,5.001
totana_psx,bench_train_response_ns,25.904
totana_psx,bench_tx_beats_per_9_cycles,5
totana_psx,cell_area_um2,8949.6
totana_psx,core_area_um2,24176
totana_psx,die_area_um2,25895.2
totana_psx,excepted_endpoints,1160
totana_psx,exceptions,14
totana_psx,hold_slack_ns,0.009977
totana_psx,max_delays_ns,0.7
totana_psx,period_ns,0.88889
totana_psx,power_mw,83.5526
totana_psx,setup_slack_ns,0.039566
totana_psx,synth_cells,47108
totana_psx,timed_endpoints,53906
totana_psx,wire_length_um,388226
