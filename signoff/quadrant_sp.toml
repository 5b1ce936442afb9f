# Revision 2.0's partition, with single-port dwell memories
include = ["signoff/quadrant.limits.toml", "signoff/quadrant.common.toml"]
design = "derivative/quadrant.json"

[vars]
layout = "build/quadrant_sp"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
