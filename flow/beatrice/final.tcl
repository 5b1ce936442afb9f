# Top final database, netlist and parasitics
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/final.tcl
set_threads

set corners {slow fast}
set ::clock_tree_built 1
open_top_stage $::env(OUT_DIR)/eco.odb $corners
set_propagated_clock [all_clocks]

write_final $corners report_top_clock_arrivals
