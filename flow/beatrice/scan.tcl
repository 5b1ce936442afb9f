# Scan flops in place of the top's plain flops, ahead of the power grid
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
set_threads

set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib [partition_view slow]]
open_stage $::env(OUT_DIR)/floorplan.odb $::env(SDC) $macro_libs

swap_scan_flops

write_db $::env(OUT_DIR)/scan.odb
