# Clock of the power breakdown cases
create_clock -name clk_core -period 690 [get_ports clk_core]
