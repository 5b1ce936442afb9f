# Partition abstract for the top, from the final database
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
read_db $::env(DB)

# Routing claim of the partition
# The top may cross the partition only on Metal5 inside the corridor, so the
# abstract blocks Metal1 to Metal4 everywhere and Metal5 outside the corridor,
# whatever the partition's own wires leave free. Inside the corridor the clock
# trunk bands are blocked whole, and otherwise only the grid's vias and the
# keep-outs on the reserved tracks remain.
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
foreach band $trunk_bands {
  lassign $band low high
  create_obstruction -layer Metal5 -region [list 0 $low $width $high]
}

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
