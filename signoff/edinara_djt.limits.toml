kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.632
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "l1a"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_crossing"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

# outline at RTL freeze: six tiles at 59% utilization in a row, with the
# SRAM strip and the feeder strip above them (3901.92 x 2536.38 um)
[[goal]]
figure = "die_area_um2"
max = 9897000
