kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[goal]]
figure = "bench_frames_per_second"
min = 222000
