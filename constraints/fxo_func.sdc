# Functional mode

# Core clock
create_clock -name clk_core -period 690 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]

source constraints/fxo_common.sdc

# SerDes lanes
set_input_delay {*}$core_outside -max 250 [get_ports serdes_rx_data*]
set_input_delay {*}$core_outside -min 0 [get_ports serdes_rx_data*]
set_output_delay {*}$core_outside -max 250 [get_ports serdes_tx_data*]
set_output_delay {*}$core_outside -min 0 [get_ports serdes_tx_data*]

# OTUC4 framer
set otu_inputs [get_ports {otu_data* otu_valid otu_sof}]
set_input_delay {*}$core_outside -max 310 $otu_inputs
set_input_delay {*}$core_outside -min 0 $otu_inputs
set_output_delay {*}$core_outside -max 310 [get_ports otu_ready]
set_output_delay {*}$core_outside -min 0 [get_ports otu_ready]

# RS decoder
set decoder_outputs [get_ports {dec_data* dec_valid* dec_cw_start*}]
set_output_delay {*}$core_outside -max 275 $decoder_outputs
set_output_delay {*}$core_outside -min 0 $decoder_outputs

# AHB-Lite
set fabric_inputs [get_ports ahb_* -filter "direction == input"]
set fabric_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -max 1000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 1000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Scan ports, which carry nothing in functional use, keep 40% of the core period as in shift.
set_input_delay {*}$core_outside -max 276 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 276 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Clock crossings

# Configuration and status cross as snapshots held under a four-phase handshake. Only request and
# acknowledge pass synchronizers, so the held data needs a bound of one core period and no hold check.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same handshake in the other direction.
set_max_delay 690 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The synchronizers and the held snapshots make hold between the asynchronous clocks meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# Same for the other direction.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
