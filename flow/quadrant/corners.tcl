# Opening of a partition stage with its memories
source $::env(FLOW_DIR)/common/corners.tcl

proc open_partition_stage {db_file sdc_file corners} {
  global map_macro dwell_macro
  open_corner_stage $db_file $sdc_file $corners [list $map_macro $dwell_macro]
}
