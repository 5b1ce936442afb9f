kind = "block"
kit = "ihp-sg13g2"
cells = 36000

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
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_frames_per_second"
min = 222000

[[goal]]
figure = "die_area_um2"
max = 7000000
