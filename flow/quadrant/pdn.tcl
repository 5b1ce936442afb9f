# Partition power grid
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
open_stage $::env(OUT_DIR)/scan.odb $::env(SDC) $macro_libs

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps
# The straps are the partition's supply pins and sit on the top's strap pitch.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes over the memories
foreach master_name [list $map_macro $dwell_macro] {
  foreach inst [insts_of_master $master_name] {
    add_macro_grid $inst $corridor_height
  }
}

pdngen
step_vias_off_reserved_tracks $corridor_height 4

# Keep-outs on Metal5
# These come after the grid because pdngen leaves out every via that meets an
# obstruction. The corridor along the inner edge carries the top's buses, so
# the partition's own signals stay off Metal5 there.
reserve_metal5_tracks
create_obstruction -layer Metal5 -region [list 0 0 $partition_width $corridor_height] -except_pg

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_DIR)/pdn.odb
