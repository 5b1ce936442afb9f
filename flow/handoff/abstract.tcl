# Top abstract for chip integration, from the final database
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
read_db $::env(DB)

# Routing claim of the block
# The chip may cross the block only on the reserved Metal5 tracks and on
# TopMetal2, so Metal1 to Metal5 are claimed over the whole outline, and the
# Metal5 claim is cut at every reserved track once the LEF is written.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [[block] getDieArea]
set width [to_um [$die xMax]]
set height [to_um [$die yMax]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -layer $layer -region [list 0 0 $width $height]
}

set lef $::env(OUT)
write_abstract_lef -bloat_factor 1 $lef

# TopMetal1 holds only the grid, whose straps are the supply pins. The writer
# also lists them as obstructions, which would keep the chip's TopVia2 off
# its own pins, so the TopMetal1 obstructions are dropped.
set file [open $lef]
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
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# Reserved Metal5 tracks, open by the keep-out and the layer's spacing
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set cut_half [expr {$reserved_width / 2 + [to_um [$metal5 getSpacing]]}]
puts [exec python3 $::env(FLOW_DIR)/common/lef_strips.py $lef --layer Metal5 \
  --pitch $metal5_pitch --period $reserved_period --phase $reserved_phase --cut $cut_half]
