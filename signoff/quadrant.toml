include = ["signoff/quadrant.limits.toml", "signoff/quadrant.common.toml"]
design = "designs/quadrant.json"

# The build folder of the partition; -D layout=FOLDER judges a copy of it
[vars]
layout = "build/quadrant"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
