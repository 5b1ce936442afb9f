# Partition floorplan of revision 2.0, memories and pins
source $::env(FLOW_DIR)/quadrant/floorplan_start.tcl

# Outline
# The memory column hangs from the north edge: dwell pair, then map pair, each
# pair facing its own channel, with lane 0 in the upper macro of each pair.
# The lowest macro faces up, so its array supply pins (VDDARRAY!) run on
# Metal4 from its south edge, and they must reach above the corridor, where
# its Metal5 stripes start. The map macro is tall enough for that above an
# inner strip that just holds the stream pins, and the dwell macro is not. The
# inner strip lies in the corridor, where Metal3 is the only horizontal layer,
# so it stays at that height. The dwell channel grows instead, one grid step
# at a time, with rows kept from both pin edges inward, until the rows hold
# the cells at partition_utilization. A strip of rows between the pairs took
# the line buffer and the configuration, whose wires all left by its mouth,
# and global routing overflowed there by 4,358 tracks. Rows keep one reserved
# period off the north and south edges, so that no rail or grid via reaches
# past the die.
set map_insts [insts_of_master $map_macro]
set dwell_insts [insts_of_master $dwell_macro]
if {[llength $map_insts] != 2 || [llength $dwell_insts] != 2} {
  error "expected two map and two dwell macros, found [llength $map_insts] and [llength $dwell_insts]"
}
set map_height [to_um [[[lindex $map_insts 0] getMaster] getHeight]]
set dwell_height [to_um [[[lindex $dwell_insts 0] getMaster] getHeight]]

proc build_outline {width height extra} {
  global die_grid site_name map_insts dwell_insts map_height dwell_height map_channel dwell_channel macro_halo \
    dwell_edge_rows map_edge_rows row_height
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $die_grid $width [expr {$height - $die_grid}]] -site $site_name
  foreach inst [concat $map_insts $dwell_insts] {
    $inst setPlacementStatus NONE
  }
  # The dwell pair is oriented as the map pair is
  set y [expr {$height - $dwell_height}]
  place_macro_at [lindex $dwell_insts 0] 0 $y MY
  set y [expr {$y - $dwell_channel - $extra - $dwell_height}]
  place_macro_at [lindex $dwell_insts 1] 0 $y R180

  # The map macros are mirrored in x, so that tau and offset (bits 0 to 31,
  # which feed the tau product and the offset subtraction in the cycle after
  # capture) leave at the channel's mouth, and the gain and mask bits, which
  # have a register or a whole cycle, cross the channel. Two grid steps part
  # the pairs, for the kit's 1.8 um of PWell between the NWells at the macros'
  # edges (NW.b1).
  set y [expr {$y - 2 * $die_grid - $map_height}]
  place_macro_at [lindex $map_insts 0] 0 $y MY
  set y [expr {$y - $map_channel - $map_height}]
  place_macro_at [lindex $map_insts 1] 0 $y R180

  # Rows around the macros, and out of the channels
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  set grown_rows [expr {$dwell_edge_rows + int($extra / $row_height / 2)}]
  foreach {upper lower edge_rows} [list [lindex $dwell_insts 0] [lindex $dwell_insts 1] $grown_rows \
                                         [lindex $map_insts 0] [lindex $map_insts 1] $map_edge_rows] {
    set right [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
    clear_channel_rows 0 [to_um [[$lower getBBox] yMax]] [expr {[to_um $right] + $macro_halo}] \
      [to_um [[$upper getBBox] yMin]] $edge_rows
  }
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [to_um [$box dx]] * [to_um [$box dy]]}]
  }
  return $area
}

set width $partition_width
set column_height [expr {2 * $map_height + $map_channel + 2 * $dwell_height + $dwell_channel}]
set strip_height [expr {$stream_top + 2 * $macro_halo}]
set steps [expr {int(ceil(($column_height + 2 * $die_grid + $strip_height) / $die_grid - 1e-6))}]
set extra_steps 0
while {1} {
  set height [format %.2f [expr {($steps + $extra_steps) * $die_grid}]]
  set row_area [build_outline $width $height [expr {$extra_steps * $die_grid}]]
  if {$row_area >= $row_target} {
    break
  }
  incr extra_steps [expr {max(1, int(($row_target - $row_area) / ($width * $die_grid)))}]
}
make_routing_tracks
set strip_height [to_um [[[lindex $map_insts 1] getBBox] yMin]]

# The trunk drops from its bands to the inner strip on Metal4, which the
# memories block, so both bands must lie over the strip's rows.
foreach band $trunk_bands {
  if {[lindex $band 1] > $strip_height - $macro_halo} {
    error [format "trunk band %s reaches above the inner strip of %.2f um" $band $strip_height]
  }
}
puts [format "outline %.2f x %.2f um, dwell channel %.2f um, inner strip %.2f um, rows %.0f um2, %.1f%% planned" \
  $width $height [expr {$dwell_channel + $extra_steps * $die_grid}] $strip_height $row_area [expr {100 * $cell_area * $cell_growth / $row_area}]]

source $::env(FLOW_DIR)/quadrant/floorplan_pins.tcl

write_db $::env(OUT_DIR)/floorplan.odb
