# Port drive, loads and derates

# Board drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

# Reset pins
set reset_ports [get_ports {rst_core_n rst_fabric_n}]

# The reset pins are asynchronous and reach only the first stage of their synchronizers.
set_max_delay 690 -ignore_clock_latency -from $reset_ports
# The synchronizer absorbs any arrival, so the reset pins have no hold requirement.
set_false_path -hold -from $reset_ports
