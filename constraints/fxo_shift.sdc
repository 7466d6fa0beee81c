# Scan shift mode

# Both clock pins run from one 100 MHz tester clock with the same edge, so the two clocks are timed together.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/fxo_common.sdc

# Core-clock ports at 40% of the tester period
set core_inputs [get_ports {serdes_rx_data* otu_data* otu_valid otu_sof scan_in*}]
set core_outputs [get_ports {serdes_tx_data* otu_ready dec_data* dec_valid* dec_cw_start* scan_out*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite at 40% of the tester period
set fabric_inputs [get_ports ahb_* -filter "direction == input"]
set fabric_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
