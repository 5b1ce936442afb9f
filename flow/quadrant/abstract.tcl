# Partition abstract and timing view for the top, from the placed partition
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
open_stage $::env(OUT_DIR)/place.odb $::env(SDC) $macro_libs
estimate_parasitics -placement
write_timing_model -library_name quadrant_place_slow $::env(OUT_DIR)/place.slow.lib

# Routing claim of the partition
# Before routing the partition has few wires of its own, so its abstract is
# drawn from the layers that it will use: Metal1 to Metal4 everywhere, Metal5
# outside the corridor. The corridor stays open to the top but for the grid
# vias, and the keep-outs on the reserved tracks are the top's own as well.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [[block] getDieArea]
set width [to_um [$die xMax]]
set height [to_um [$die yMax]]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  create_obstruction -layer $layer -region [list 0 0 $width $height]
}
create_obstruction -layer Metal5 -region [list 0 $corridor_height $width $height]

write_abstract_lef -bloat_factor 1 $::env(OUT_DIR)/quadrant.lef

# The writer also lists the TopMetal1 straps as obstructions, which would keep
# the top's straps off the partition's strap pins. Only the pins stay.
set file [open $::env(OUT_DIR)/quadrant.lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set in_obs 0
set skip 0
foreach line $lines {
  set word [lindex $line 0]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && $word eq "LAYER"} {
    set skip [expr {[lindex $line 1] eq "TopMetal1"}]
  }
  if {!$skip} {
    lappend kept $line
  }
}
set file [open $::env(OUT_DIR)/quadrant.lef w]
puts -nonewline $file [join $kept "\n"]
close $file
