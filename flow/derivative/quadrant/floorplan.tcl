# Partition floorplan of revision 2.0, memories and pins
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set macro_lefs [list $sram_dir/lef/$map_macro.lef $sram_dir/lef/$dwell_macro.lef]
set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design quadrant
read_sdc $::env(SDC)

# Cell area
# Flops count as the scan twins that replace them, with padding. The growth
# factor covers what the flow adds later (repair, clock tree, hold buffers and
# antenna cells), so the height follows the netlist.
set padded_names [padded_masters]
set padding_area [expr {2 * $padding_sites * $site_width * $row_height}]
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set name [dict get $scan_twins $name]
    set master [[ord::get_db] findMaster $name]
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {$name in $padded_names} {
    set cell_area [expr {$cell_area + $padding_area}]
  }
}
set row_target [expr {$cell_area * $cell_growth / $partition_utilization}]
puts [format "cells with padding: %.0f um2, rows wanted: %.0f um2" $cell_area $row_target]

# Pin plan
# The exchange with the vertical neighbour stands on the inner edge, and every
# other signal pin on Metal3 within the corridor. At the top a west
# partition's pins are reached straight across the corridor of the partition
# beside it on Metal5, which has no room for a jog, so each pin sits on a
# Metal3 track whose Metal5 track is free and outside the trunk bands. The
# stream inputs take the first free track of each reserved period on the west
# edge and the east pins the two others, so that a stream passing over one
# partition to the next never meets the wire of an east pin. From the inner
# edge up, the east edge holds the results, sums, gains and configuration that
# go to the top's band, the diagonal and horizontal exchange, and scan.
# Outputs and inputs of one exchange alternate, so that the two wires of a
# pair cross at most once.
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

proc alternate {names} {
  set outputs {}
  set inputs {}
  foreach name [lsort -command bit_order $names] {
    if {[[[block] findBTerm $name] getIoType] eq "OUTPUT"} {
      lappend outputs $name
    } else {
      lappend inputs $name
    }
  }
  set order {}
  for {set i 0} {$i < max([llength $outputs], [llength $inputs])} {incr i} {
    lappend order {*}[lrange $outputs $i $i] {*}[lrange $inputs $i $i]
  }
  return $order
}

proc in_trunk_band {y} {
  global trunk_bands
  foreach band $trunk_bands {
    lassign $band low high
    if {$y > $low - 0.01 && $y < $high + 0.01} {
      return 1
    }
  }
  return 0
}

# Heights of the free Metal5 tracks from first_pin up, at the given places in
# the reserved period, counted in tracks. With skip, every skip-th of them is
# left without a pin.
proc pin_tracks {first_pin count places {skip 0}} {
  global metal5_pitch reserved_period
  set ys {}
  set track [expr {int(ceil($first_pin / $metal5_pitch))}]
  set candidate 0
  while {[llength $ys] < $count} {
    set y [expr {$track * $metal5_pitch}]
    incr track
    if {($track - 1) % $reserved_period ni $places || [in_trunk_band $y]} {
      continue
    }
    incr candidate
    if {$skip && $candidate % $skip == 0} {
      continue
    }
    lappend ys [format %.2f $y]
  }
  return $ys
}

set groups {row {} band {} diagonal {} column {} scan {} stream {}}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {pix_clk pix_rst_n}} {
    continue
  }
  switch -regexp -- $name {
    {^in_}              {dict lappend groups stream $name}
    {^edge_.*diag}      {dict lappend groups diagonal $name}
    {^edge_.*col}       {dict lappend groups column $name}
    {^edge_}            {dict lappend groups row $name}
    {^(res|sum|gain|cfg)_|^gain(\[|$)} {dict lappend groups band $name}
    {^scan_}            {dict lappend groups scan $name}
    default             {error "pin $name belongs to no group of the pin plan"}
  }
}

set first_pin 10.0
set stream_names [lsort -command bit_order [dict get $groups stream]]
set stream_ys [pin_tracks $first_pin [llength $stream_names] {0}]
set east_names {}
foreach group {band diagonal column scan} {
  set names [dict get $groups $group]
  if {$group in {diagonal column}} {
    lappend east_names {*}[alternate $names]
  } else {
    lappend east_names {*}[lsort -command bit_order $names]
  }
}
set stream_top [lindex $stream_ys end]

# In the corridor Metal3 is the partition's only horizontal layer, and global
# routing keeps half of it for detailed routing, which at the east edge is just
# the two tracks of each period that carry pins. The port buffers beside the
# pins bring as many nets again, so one slot in four stays empty.
set east_ys [pin_tracks $first_pin [llength $east_names] {1 3} 4]
if {[lindex $east_ys end] > $corridor_height - $first_pin} {
  error [format "east pins reach %.2f um, past the corridor" [lindex $east_ys end]]
}

# The vertical neighbour is mirrored, so its inner edge faces this one across
# the channel between the rows with its pins at the same x, and each wire
# crosses that channel straight on Metal4. Each output stands on the Metal4
# track next to the input of the same bit, clear of the grid's Metal4 under each
# TopMetal1 strap. The pairs are spread westward from the east end at
# row_pair_pitch, over the line buffer's registers that the inputs feed, so
# that the exchange does not bunch up on Metal3 in front of the pins.
proc free_row_track {x} {
  global strap_offset strap_pitch site_width
  while {1} {
    set strap [expr {$strap_offset + round(($x - $strap_offset) / ($strap_pitch / 2)) * $strap_pitch / 2}]
    if {abs($x - $strap) > 2.0} {
      return $x
    }
    set x [expr {$x - 2 * $site_width}]
  }
}

set row_names [alternate [dict get $groups row]]
set row_xs {}
set step [expr {2 * $site_width}]
set pair_x [expr {floor(($partition_width - $first_pin) / $step) * $step}]
while {[llength $row_xs] < [llength $row_names]} {
  set x [free_row_track $pair_x]
  lappend row_xs [format %.2f $x]
  set x [free_row_track [expr {$x - $step}]]
  lappend row_xs [format %.2f $x]
  set pair_x [expr {min($x - $step, $pair_x - round($row_pair_pitch / $step) * $step)}]
}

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

# Pins
set pin_width 0.2
set pin_depth 0.72
foreach name $east_names y $east_ys {
  place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$width - $pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_width]
}
foreach name $stream_names y $stream_ys {
  place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $pin_width]
}
foreach name $row_names x $row_xs {
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}
puts [format "east pins: %d from %s to %s um, stream pins: %d from %s to %s um, inner edge: %d from x = %s to %s um" \
  [llength $east_names] [lindex $east_ys 0] [lindex $east_ys end] \
  [llength $stream_names] [lindex $stream_ys 0] $stream_top \
  [llength $row_names] [lindex $row_xs end] [lindex $row_xs 0]]

set middle [expr {round($width / 2.0 / $site_width) * $site_width}]
place_pin -pin_name pix_clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer $pin_layer -location [list [expr {$middle + 9.6}] 0] -force_to_die_boundary

write_db $::env(OUT_DIR)/floorplan.odb
