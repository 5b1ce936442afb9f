# Partition floorplan, first part: the design, its cell area and the pin plan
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
