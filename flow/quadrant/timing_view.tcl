# Partition timing view at one corner, for the top
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/quadrant/corners.tcl
set_threads

# One corner a session. With several loaded, the model takes the slow corner's
# clock-to-output at every corner, which would hide hold misses at the top.
set corner $::env(CORNER)
open_partition_stage $::env(DB) $::env(VIEW_SDC) [list $corner]
set_propagated_clock [all_clocks]

# The final SPEF scaled to this corner's RC, as sign-off and flat timing take
# it. A fresh extraction here would stay at nominal RC at every corner.
read_spef $::env(SPEF)

write_timing_model -library_name quadrant_$corner $::env(OUT_DIR)/quadrant.$corner.lib
report_clock_latency
