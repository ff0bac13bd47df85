# cresco_dtc_lags12: the twelve-lag delay tracker's top level, with four dtc_antenna_lags12 partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "lane_clk"
modes = ["func_a"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "lane_clk"
modes = ["func_b"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_a"
modes = ["func_a", "func_b"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_a"
modes = ["shift"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "clk_b"
modes = ["shift"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "clk_hk"
modes = ["func_a", "func_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_hk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]
optional = true

[[timing.clock]]
name = "lane_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]
optional = true

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = "adc_*"
modes = ["func_a"]
input_ns = [0.6, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["func_b"]
input_ns = [0.6, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chan_*"
modes = ["func_a"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chan_*"
modes = ["func_b"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_lane_throughput"
min = 1.0
