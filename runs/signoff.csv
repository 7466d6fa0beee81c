name,figure,value
fxo,bench_cycles,15986
fxo,bench_rx_latency_cycles,13
fxo,bench_rx_symbols_per_cycle,31.912
fxo,bench_tx_symbols_per_cycle,31.912
fxo,cell_area_um2,12649.7
fxo,core_area_um2,27377.4
fxo,die_area_um2,28112
fxo,excepted_endpoints,900
fxo,exceptions,8
fxo,hold_slack_ns,0.008857
fxo,max_delays_ns,0.69
fxo,period_ns,0.69
fxo,power_mw,292.202
fxo,setup_slack_ns,0.025317
fxo,synth_cells,81608
fxo,timed_endpoints,66260
fxo,wire_length_um,631718
fxo-eco,bench_cycles,15986
fxo-eco,bench_rx_latency_cycles,13
fxo-eco,bench_rx_symbols_per_cycle,31.912
fxo-eco,bench_tx_symbols_per_cycle,31.912
fxo-eco,cell_area_um2,13269.1
fxo-eco,core_area_um2,27377.4
fxo-eco,die_area_um2,28112
fxo-eco,eco_cells_changed,27660
fxo-eco,excepted_endpoints,900
fxo-eco,exceptions,8
fxo-eco,hold_slack_ns,0.009644
fxo-eco,max_delays_ns,0.69
fxo-eco,period_ns,0.69
fxo-eco,power_mw,299.361
fxo-eco,setup_slack_ns,0.023306
fxo-eco,synth_cells,81608
fxo-eco,timed_endpoints,66260
fxo-eco,wire_length_um,632053
