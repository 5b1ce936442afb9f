# Partition abstract for the top, from the final database
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
read_db $::env(DB)

# Routing claim of the partition
# The top may cross the partition only on Metal5 inside the corridor, so the
# abstract blocks Metal1 to Metal4 everywhere and Metal5 outside the corridor,
# whatever the partition's own wires leave free. Inside the corridor the clock
# trunk bands are blocked whole, and otherwise only the grid's vias remain.
# The reserved Metal5 tracks are cut out of these claims after the LEF is
# written.
claim_outline {Metal1 Metal2 Metal3 Metal4}
set die [[block] getDieArea]
set width [to_um [$die xMax]]
set height [to_um [$die yMax]]
create_obstruction -layer Metal5 -region [list 0 $corridor_height $width $height]
foreach band $trunk_bands {
  lassign $band low high
  create_obstruction -layer Metal5 -region [list 0 $low $width $high]
}

# Reserved Metal5 tracks
# Each claim on Metal5 is cut into strips that leave every reserved track
# open, by the keep-out and the layer's spacing on each side. The partition's
# own Metal5 keeps that spacing from its keep-outs, so the strips still cover
# all of it, which is checked here on every wire, via and pin of the layout.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set cut_half [reserved_cut_half]
set half [um $cut_half]
set tracks [reserved_track_ys]
set period [um [expr {$metal5_pitch * $reserved_period}]]
set first [lindex $tracks 0]

# A shape lies in a cut when the first track whose cut ends above its bottom
# starts below its top.
proc in_cut {y0 y1} {
  global half first period tracks
  set index [expr {max(0, int(floor(double($y0 - $half - $first) / $period)) + 1)}]
  return [expr {$index < [llength $tracks] && [lindex $tracks $index] - $half < $y1}]
}

set boxes {}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal5} {
            lappend boxes [list [$net getName] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $metal5} {
        lappend boxes [list [$net getName] [$shape yMin] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [$sbox getViaXY] x y
        foreach box [[via_of $sbox] getBoxes] {
          if {[$box getTechLayer] eq $metal5} {
            lappend boxes [list [$net getName] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        lappend boxes [list [$net getName] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend boxes [list [$bterm getName] [$box yMin] [$box yMax]]
      }
    }
  }
}
set open_shapes 0
foreach item $boxes {
  lassign $item name y0 y1
  if {[in_cut $y0 $y1]} {
    if {[incr open_shapes] <= 20} {
      puts [format "Metal5 shape of %s from y %.3f to %.3f um in a reserved-track cut" $name [to_um $y0] [to_um $y1]]
    }
  }
}
puts [format "partition Metal5 shapes: %d, of which %d within %.3f um of a reserved track" \
  [llength $boxes] $open_shapes $cut_half]
if {$open_shapes} {
  error "$open_shapes Metal5 shapes of the partition lie in the cuts, which the abstract would leave uncovered"
}

write_block_abstract $::env(OUT_DIR)/quadrant.lef
