# Portolan-PRC chip: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_div"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["func", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx_data*"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rx_valid"
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tx_data*"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
load_ff = 10000

[[timing.port]]
name = "tx_valid"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
load_ff = 10000

[[timing.port]]
name = "tx_mark"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
load_ff = 10000

[[timing.port]]
name = "tx_fault"
modes = ["func", "mbist"]
output_ns = [-1.0, 7.5]
load_ff = 10000

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 45.0]
load_ff = 10000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_edges_per_cycle"
min = 1.0

[[goal]]
figure = "bench_line_rate_hz"
min = 45000

[[goal]]
figure = "bench_latency_cycles"
max = 1100

[[goal]]
figure = "bench_mbist_cycles"
max = 50000

# Outline fixed at RTL freeze: a 1,965.6 um core at the specification's 52% utilization, in a die of
# 2,685.6 um square with pads, bond pads and seal ring
[[goal]]
figure = "die_area_um2"
max = 7212448
