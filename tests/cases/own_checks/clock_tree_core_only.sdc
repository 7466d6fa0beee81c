# Clocks of the small clock tree cases without the fabric clock
create_clock -name clk_core -period 690 [get_ports clk_core]
