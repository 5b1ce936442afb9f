# Top timing view at one corner, for chip integration
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set_threads

proc partition_view {corner} {
  return [list $::env(PARTITION_VIEW)]
}

# One corner a session, as for the partition's views, so that no arc of
# this corner takes another corner's delays.
set corner $::env(CORNER)
open_corner_stage $::env(DB) $::env(VIEW_SDC) [list $corner] [list $buffer_macro] partition_view
set_propagated_clock [all_clocks]

# The corner's SPEF as handed off, so that the view and the parasitics that
# integration receives agree.
read_spef $::env(SPEF)

write_timing_model -library_name beatrice_$corner $::env(OUT)
report_clock_latency
