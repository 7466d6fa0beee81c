# Clocks of the small clock tree cases
create_clock -name clk_core -period 690 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
