name,figure,value
totana_psx,bench_rx_beats_per_9_cycles,5.001
totana_psx,bench_train_response_ns,24.494
totana_psx,bench_tx_beats_per_9_cycles,5
totana_psx,cell_area_um2,8436.13
totana_psx,core_area_um2,22202.4
totana_psx,die_area_um2,23851.7
totana_psx,excepted_endpoints,1160
totana_psx,exceptions,14
totana_psx,hold_slack_ns,0.008981
totana_psx,max_delays_ns,1.2
totana_psx,period_ns,0.8
totana_psx,power_mw,52.362
totana_psx,setup_slack_ns,0.066493
totana_psx,synth_cells,35269
totana_psx,timed_endpoints,58186
totana_psx,wire_length_um,327703
