# Constraints of one mode as the timer holds them on the final layout
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

# The port budgets count from the mean clock arrival of this layout, which the
# mode files find through the sign-off command's helper. Written out, they
# name the register that stands for that arrival and need no helper.
read_liberty $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT)
