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
fxo-power,bench_cycles,15986
fxo-power,bench_rx_latency_cycles,13
fxo-power,bench_rx_symbols_per_cycle,31.912
fxo-power,bench_tx_symbols_per_cycle,31.912
fxo-power,cell_area_um2,13145.2
fxo-power,core_area_um2,27377.4
fxo-power,die_area_um2,28112
fxo-power,eco_cells_changed,16363
fxo-power,excepted_endpoints,900
fxo-power,exceptions,8
fxo-power,hold_slack_ns,0.014128
fxo-power,max_delays_ns,0.69
fxo-power,period_ns,0.69
fxo-power,power_mw,291.958
fxo-power,setup_slack_ns,0.025483
fxo-power,synth_cells,81608
fxo-power,timed_endpoints,66260
fxo-power,wire_length_um,635027
fxo-revb,bench_cycles,15986
fxo-revb,bench_rx_latency_cycles,13
fxo-revb,bench_rx_symbols_per_cycle,31.912
fxo-revb,bench_tx_symbols_per_cycle,31.912
fxo-revb,cell_area_um2,13246.9
fxo-revb,core_area_um2,27377.4
fxo-revb,die_area_um2,28112
fxo-revb,eco_cells_changed,2435
fxo-revb,excepted_endpoints,908
fxo-revb,exceptions,8
fxo-revb,hold_slack_ns,0.01259
fxo-revb,max_delays_ns,0.69
fxo-revb,period_ns,0.69
fxo-revb,power_mw,292.135
fxo-revb,setup_slack_ns,0.024078
fxo-revb,synth_cells,89899
fxo-revb,timed_endpoints,66436
fxo-revb,wire_length_um,654967
fxo_200g,bench_cycles,15946
fxo_200g,bench_rx_latency_cycles,13
fxo_200g,bench_rx_symbols_per_cycle,15.956
fxo_200g,bench_tx_symbols_per_cycle,15.956
fxo_200g,cell_area_um2,6440.76
fxo_200g,core_area_um2,14043.3
fxo_200g,die_area_um2,14570.8
fxo_200g,excepted_endpoints,540
fxo_200g,exceptions,8
fxo_200g,hold_slack_ns,0.011406
fxo_200g,max_delays_ns,0.69
fxo_200g,period_ns,0.69
fxo_200g,power_mw,153.565
fxo_200g,setup_slack_ns,0.045957
fxo_200g,synth_cells,43552
fxo_200g,timed_endpoints,33758
fxo_200g,wire_length_um,296487
