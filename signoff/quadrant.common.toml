# Modes, port budgets and exceptions of the partition, for every revision

# Power over the workload's steady frames only: most of the run before them
# loads the maps over the bus with the pixel datapath idle.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant.shift.sdc"]

# Port budgets of the partition, from the flop-to-flop split in its constraints
[[timing.port]]
name = "pix_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "window_sums"
text = ["count_total[26] ? 26'h3FF_FFFF"]
reason = "the count sum cannot saturate: a tap is c_corr >> 6, at most ((8191 * 0xFFFF) >> 8) >> 6 = 32,763, so the 1024 pixels of a frame sum to at most 33,549,312, half of the 26-bit limit of 67,108,863"
