name,figure,value
totana_psx,bench_rx_beats_per_9_cycles,5.001
totana_psx,bench_train_response_ns,25.904
totana_psx,bench_tx_beats_per_9_cycles,5
totana_psx,cell_area_um2,7917.71
totana_psx,core_area_um2,24176
totana_psx,die_area_um2,25895.2
totana_psx,excepted_endpoints,1160
totana_psx,exceptions,14
totana_psx,hold_slack_ns,0.002219
totana_psx,max_delays_ns,0.7
totana_psx,period_ns,0.88889
totana_psx,power_mw,47.4451
totana_psx,setup_slack_ns,0.040944
totana_psx,synth_cells,33755
totana_psx,timed_endpoints,55776
totana_psx,wire_length_um,301459
