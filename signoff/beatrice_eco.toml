# Revision 1.1: the ECO on release 1.0's routed top, with the top's limits and its own targets
include = ["signoff/beatrice.limits.toml", "signoff/beatrice.common.toml", "signoff/beatrice.macros.toml", "signoff/beatrice_eco.frozen.toml"]
design = "eco/design.json"

# The synthesized patched RTL, so that equivalence proves the ECO's netlist against revision 1.1
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Loop filter, divider and limit against the reference model
[[extra_bench]]
top = "gain_solver_tb"
files = ["build/eco/src/model/beatrice_model_pkg.sv", "build/eco/src/tb/gain_solver_tb.sv"]

# Release 1.0's routed database is the start. The patch swaps cells and adds its own, so logic and
# placement change only where the except list of beatrice_eco.frozen.toml says.
[frozen]
start = "build/beatrice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The committed list of exceptions is the one that the ECO writes
[[rebuilt]]
committed = "signoff/beatrice_eco.frozen.toml"
built = "build/eco/beatrice_eco.frozen.toml"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

# Faults of the limit, each planted in the patched copy, which the bench must catch
[[fault]]
patch = "tests/faults/limit_on_bound.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/lower_bound_moved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_lower_lost.patch"
fails = "bench"
