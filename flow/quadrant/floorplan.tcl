# Partition floorplan, memories and pins
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set macro_lefs [list $sram_dir/lef/$map_macro.lef $sram_dir/lef/$dwell_macro.lef]
set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design quadrant
read_sdc $::env(SDC)

# Outline
set width $partition_width
set height $partition_height
# Rows keep one reserved period off the north and south edges, so that no rail
# or grid via reaches past the die.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $die_grid $width [expr {$height - $die_grid}]] -site $site_name
make_routing_tracks

# Memory column
# From the north edge down: map pair, then dwell pair, each pair facing its
# own channel. Lane 0 takes the upper macro of each pair.
set map_insts [insts_of_master $map_macro]
set dwell_insts [insts_of_master $dwell_macro]
if {[llength $map_insts] != 2 || [llength $dwell_insts] != 2} {
  error "expected two map and two dwell macros, found [llength $map_insts] and [llength $dwell_insts]"
}
set map_height [to_um [[[lindex $map_insts 0] getMaster] getHeight]]
set dwell_height [to_um [[[lindex $dwell_insts 0] getMaster] getHeight]]

set y [expr {$height - $map_height}]
place_macro_at [lindex $map_insts 0] 0 $y R0
set y [expr {$y - $map_channel - $map_height}]
place_macro_at [lindex $map_insts 1] 0 $y MX

# The two memory types bring their Metal4 supply pins to these edges at
# different x positions, so abutted they short VDD to VSS, and their NWells
# need 1.8 um of PWell between them (NW.b1). Two grid steps keep them apart
# and the dwell pair on the 1.68 um grid.
set y [expr {$y - 2 * $die_grid - $dwell_height}]
place_macro_at [lindex $dwell_insts 0] 0 $y R0
set y [expr {$y - $dwell_channel - $dwell_height}]
place_macro_at [lindex $dwell_insts 1] 0 $y MX
puts [format "inner strip height: %.2f um" $y]

# Rows around the macros, and out of the channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {upper lower} [list [lindex $map_insts 0] [lindex $map_insts 1] [lindex $dwell_insts 0] [lindex $dwell_insts 1]] {
  set right [expr {max([[$upper getBBox] xMax], [[$lower getBBox] xMax])}]
  clear_channel_rows 0 [to_um [[$lower getBBox] yMax]] [expr {[to_um $right] + $macro_halo}] \
    [to_um [[$upper getBBox] yMin]] 3
}

# Pins
# Every signal pin stands on Metal3 within the corridor. At the top a west
# partition's pins are reached straight across the corridor of the partition
# beside it on Metal5, which has no room for a jog, so each pin sits on a
# Metal3 track whose Metal5 track is free: the east pins at 0.42 and 1.26 um
# into each reserved period, and the stream inputs on the west edge at 0 um,
# so that a stream passing over one partition to the next never takes the
# track of an east pin. From the inner edge up, the east edge holds the
# exchange with the vertical neighbour (the shortest turn between the rows),
# the results, sums, gains and configuration that go to the top's band, the
# diagonal and horizontal exchange, and scan. Outputs and inputs of one
# exchange alternate, so that the two wires of a pair cross at most once.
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

set period [expr {$metal5_pitch * $reserved_period}]
set first_pin 10.0
set pin_width 0.2
set pin_depth 0.72
set slot [expr {int(ceil(($first_pin - $metal5_pitch) / ($period / 2)))}]
foreach group {row band diagonal column scan} {
  set names [dict get $groups $group]
  if {$group in {row diagonal column}} {
    set names [alternate $names]
  } else {
    set names [lsort -command bit_order $names]
  }
  set group_start [expr {$slot * $period / 2 + $metal5_pitch}]
  foreach name $names {
    set east_y [expr {$slot * $period / 2 + $metal5_pitch}]
    place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$width - $pin_depth / 2}] $east_y] \
      -pin_size [list $pin_depth $pin_width]
    incr slot
  }
  puts [format "east pins, %s: %d from %.2f to %.2f um" $group [llength $names] $group_start $east_y]
}
if {$east_y > $corridor_height - $first_pin} {
  error [format "east pins reach %.2f um, past the corridor" $east_y]
}

set west_top [to_um [[[lindex $dwell_insts 1] getBBox] yMin]]
set slot [expr {int(ceil($first_pin / $period))}]
set names [lsort -command bit_order [dict get $groups stream]]
foreach name $names {
  set west_y [expr {$slot * $period}]
  place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$pin_depth / 2}] $west_y] \
    -pin_size [list $pin_depth $pin_width]
  incr slot
}
puts [format "west pins, stream: %d up to %.2f um" [llength $names] $west_y]
if {$west_y > $west_top - 2 * $macro_halo} {
  error [format "stream pins reach %.2f um, under the dwell memories" $west_y]
}

set middle [expr {round($width / 2.0 / $site_width) * $site_width}]
place_pin -pin_name pix_clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer $pin_layer -location [list [expr {$middle + 9.6}] 0] -force_to_die_boundary

write_db $::env(OUT_DIR)/floorplan.odb
