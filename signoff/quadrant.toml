include = "signoff/quadrant.limits.toml"
design = "designs/quadrant.json"

[files]
synth = "build/quadrant/synth.v"
def = "build/quadrant/final.def"
gds = "build/quadrant/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
