kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.128
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 2.85]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_event"
max = 21.0

[[goal]]
figure = "bench_latency_cycles"
max = 56.0

# outline fixed at RTL freeze, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 2150000.0
max = 2151200.0

# total power on the workload at the typical corner, 7.5% below release 1.1
[[goal]]
figure = "power_mw"
max = 75.0
