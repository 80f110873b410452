kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["pat_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["edge_out"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ring_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_edge_rate"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# Outline after area recovery: at most 4.80 mm2 at 1.25 to 1.35:1, against
# 5.746 mm2 (2,749.0 x 2,090.3 um) at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4800000
