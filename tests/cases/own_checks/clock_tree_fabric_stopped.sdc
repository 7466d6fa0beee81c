# Clocks of the small clock tree cases, with the fabric clock stopped at one register
create_clock -name clk_core -period 690 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_fabric] [get_pins fabric_register_0/CLK]
