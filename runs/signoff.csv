name,figure,value
fxo,bench_cycles,15986
fxo,bench_rx_latency_cycles,13
fxo,bench_rx_symbols_per_cycle,31.912
fxo,bench_tx_symbols_per_cycle,31.912
fxo,cell_area_um2,12560
fxo,core_area_um2,27377.4
fxo,die_area_um2,28112
fxo,excepted_endpoints,904
fxo,exceptions,8
fxo,hold_slack_ns,0.005954
fxo,max_delays_ns,0.69
fxo,period_ns,0.69
fxo,power_mw,293.149
fxo,setup_slack_ns,0.007539
fxo,synth_cells,80948
fxo,timed_endpoints,64974
fxo,wire_length_um,632831
