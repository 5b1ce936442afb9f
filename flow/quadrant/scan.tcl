# Scan flops in place of plain flops, ahead of the power grid
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
set_threads

set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
open_stage $::env(OUT_DIR)/floorplan.odb $::env(SDC) $macro_libs

swap_scan_flops

write_db $::env(OUT_DIR)/scan.odb
