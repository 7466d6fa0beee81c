# Clocks of the small clock tree cases, with the fabric tree held at 0
create_clock -name clk_core -period 690 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
set_case_analysis 0 [get_pins fabric_buffer/Y]
