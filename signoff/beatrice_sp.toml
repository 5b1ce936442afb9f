# Revision 2.0's top, with single-port output-buffer memories and the derivative's partition
include = ["signoff/beatrice.limits.toml", "signoff/beatrice.common.toml"]
design = "derivative/design.json"

[files]
synth = "build/beatrice_sp/synth.v"
def = "build/beatrice_sp/final.def"
gds = "build/beatrice_sp/final.gds"

[[macro]]
name = "quadrant"
lef = "build/quadrant_sp/quadrant.lef"
gds = "build/quadrant_sp/quadrant.gds"
lib = { slow = "build/quadrant_sp/quadrant.slow.lib", typical = "build/quadrant_sp/quadrant.typical.lib", fast = "build/quadrant_sp/quadrant.fast.lib" }
report = "build/signoff/quadrant_sp/report.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Loop filter, divider and limit against the reference model
[[extra_bench]]
top = "gain_solver_tb"
files = ["build/derivative/src/model/beatrice_model_pkg.sv", "build/derivative/src/tb/gain_solver_tb.sv"]

# The derivative's own target: the outline that its floorplan derives
[[goal]]
figure = "die_area_um2"
max = 8900000
