# Top floorplan, first part: the design, the outline and the partitions
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

set partition_lef $::env(PARTITION_DIR)/quadrant.lef
set partition_lib [partition_view slow]
set macro_lefs [list $sram_dir/lef/$buffer_macro.lef $partition_lef]
set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib $partition_lib]
read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design beatrice
read_sdc $::env(SDC)

# Outline
# West to east: the strip for the stream ports and registers, two partition
# columns with a channel between them, a corridor, and the top's own strip
# with the output buffer.
# North to south: a partition row, the channel between the rows, a partition
# row. The partition's size comes from its abstract.
set partition [[ord::get_db] findMaster quadrant]
set part_width [to_um [$partition getWidth]]
set part_height [to_um [$partition getHeight]]
set column_pitch [expr {floor(($part_width + $channel_limit) / $strap_pitch) * $strap_pitch}]
set column_channel [expr {$column_pitch - $part_width}]
set row_channel [expr {floor($channel_limit / $die_grid) * $die_grid}]
if {$column_channel < 10 * $site_width} {
  error [format "a %.2f um partition leaves a channel of %.2f um between the columns at a pitch of %.2f um" \
    $part_width $column_channel $strap_pitch]
}
set buffer_master [[ord::get_db] findMaster $buffer_macro]
set east_strip [expr {$buffer_margin + [to_um [$buffer_master getWidth]] + $read_margin}]
set east_strip [expr {ceil($east_strip / $site_width) * $site_width}]
set width [expr {$west_strip + 2 * $part_width + $column_channel + $top_corridor + $east_strip}]
set height [expr {2 * $part_height + $row_channel}]
puts [format "channels %.2f um between the columns and %.2f um between the rows, east strip %.2f um" \
  $column_channel $row_channel $east_strip]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $die_grid $width [expr {$height - $die_grid}]] -site $site_name
make_routing_tracks
set die_box [[block] getDieArea]

# Partitions
# The south row is mirrored so that every partition's inner edge faces the
# channel between the rows. A mirrored partition maps its reserved track at
# local height p to y0 + H - p, so y0 must be 2p - H modulo the reserved
# period for its reserved tracks to fall on the top's.
set period [um [expr {$metal5_pitch * $reserved_period}]]
set phase [um [expr {$metal5_pitch * $reserved_phase}]]
set south_y [to_um [expr {((2 * $phase - [$partition getHeight]) % $period + $period) % $period}]]
set north_y [expr {$south_y + $part_height + $row_channel}]
if {[um $north_y] % $period != 0} {
  error "north row at $north_y um is off the reserved-track grid"
}
puts [format "south row origin %.2f um, north row origin %.2f um" $south_y $north_y]
set west_x $west_strip
set east_x [expr {$west_strip + $part_width + $column_channel}]
foreach {name x y orient} [list u_quad0 $west_x $north_y R0 u_quad1 $east_x $north_y R0 \
                                u_quad2 $west_x $south_y MX u_quad3 $east_x $south_y MX] {
  place_macro_at [[block] findInst $name] $x $y $orient
}
