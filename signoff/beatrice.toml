include = ["signoff/beatrice.limits.toml", "signoff/beatrice.common.toml", "signoff/beatrice.macros.toml"]
design = "design.json"

[files]
synth = "build/beatrice/synth.v"
def = "build/beatrice/final.def"
gds = "build/beatrice/final.gds"

# Loop filter and divider against the reference model
[[extra_bench]]
top = "gain_solver_tb"
files = ["model/beatrice_model_pkg.sv", "tb/gain_solver_tb.sv"]
