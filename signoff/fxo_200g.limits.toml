# Motherwort-FXO 200G variant: limits from the specification

kind = "block"
kit = "asap7"
cells = 80000                      # ceiling: twice the planned 40,000 (half the 400G block)

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.8

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 0.69                # crossings and asynchronous inputs: one core period at most

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# functional port budgets
[[timing.port]]
name = ["serdes_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["otu_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.275]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency from the workload: 16 symbols per cycle less the marker gap
[[goal]]
figure = "bench_tx_symbols_per_cycle"
min = 15.9

[[goal]]
figure = "bench_rx_symbols_per_cycle"
min = 15.9

[[goal]]
figure = "bench_rx_latency_cycles"
max = 16

# outline at 58% starting utilization, 1.5:1 (147.852 x 98.550 um at the first synthesis), with 1% room
[[goal]]
figure = "die_area_um2"
max = 14720
