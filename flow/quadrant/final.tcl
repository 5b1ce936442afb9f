# Partition final database, netlist and parasitics
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/quadrant/corners.tcl
source $::env(FLOW_DIR)/common/final.tcl
set_threads

set corners {slow fast}
set ::clock_tree_built 1
open_partition_stage $::env(OUT_DIR)/route.odb $::env(SDC) $corners
set_propagated_clock [all_clocks]

# Latency and skew by corner, then the arrivals that the top's tree reads
proc partition_clock_report {corners} {
  foreach corner $corners {
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
  }
  report_clock_arrivals
}

write_final $corners [list partition_clock_report $corners]
