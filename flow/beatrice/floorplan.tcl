# Top floorplan: four partitions, the output buffer and the pins
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set partition_lef $::env(PARTITION_DIR)/quadrant.lef
set partition_lib $::env(PARTITION_DIR)/place.slow.lib
set macro_lefs [list $sram_dir/lef/$buffer_macro.lef $partition_lef]
set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib $partition_lib]
read_kit $macro_lefs $macro_libs
read_verilog $::env(NETLIST)
link_design beatrice
read_sdc $::env(SDC)

# Outline
# West to east: the port buffer strip, two partition columns with a channel
# between them, a corridor, and the top's own strip with the output buffer.
# North to south: a partition row, the channel between the rows, a partition
# row. The partition's size comes from its abstract.
set partition [[ord::get_db] findMaster quadrant]
set part_width [to_um [$partition getWidth]]
set part_height [to_um [$partition getHeight]]
set width [expr {$west_strip + 2 * $part_width + $column_channel + $top_corridor + $east_strip}]
if {[um [expr {$part_width + $column_channel}]] % [um $strap_pitch] != 0} {
  error "partition columns [expr {$part_width + $column_channel}] um apart miss the strap pitch of $strap_pitch um"
}
set height [expr {2 * $part_height + $row_channel}]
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

# Output buffer
# Three facing pairs, flush with the east edge: one pair at the north end and
# two at the south end, each around a 45 um channel that runs west to east.
set buffers [insts_of_master $buffer_macro]
if {[llength $buffers] != 6} {
  error "expected six output-buffer macros, found [llength $buffers]"
}
set buffer_width [to_um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [to_um [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_x [expr {$width - $buffer_width}]
set pair_height [expr {2 * $buffer_height + $buffer_channel}]
set slots [list \
  [expr {$height - $buffer_height}] R0 \
  [expr {$height - $pair_height}] MX \
  [expr {$pair_height + $buffer_channel + $buffer_height}] R0 \
  $pair_height MX \
  [expr {$buffer_height + $buffer_channel}] R0 \
  0 MX]
foreach inst $buffers {y orient} $slots {
  place_macro_at $inst $buffer_x $y $orient
}
set band_low [expr {2 * $pair_height}]
set band_high [expr {$height - $pair_height}]
puts [format "top logic band from %.2f to %.2f um (%.2f um)" $band_low $band_high [expr {$band_high - $band_low}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The streams enter at the west edge around the channel between the rows,
# one Metal3 track apart, since the west strip has few vertical tracks to
# bring pins from further away.
set middle [expr {($south_y + $part_height + $north_y) / 2.0}]
place_pin -pin_name pix_clk -layer $edge_pin_layer -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer $edge_pin_layer -location [list 0 [expr {$middle + 0.84}]] \
  -force_to_die_boundary
set_io_pin_constraint -region left:[expr {round($middle + 2)}]-[expr {round($middle + 60)}] \
  -pin_names [get_ports {rx0_* rx1_*}]
set_io_pin_constraint -region left:[expr {round($middle - 60)}]-[expr {round($middle - 2)}] \
  -pin_names [get_ports {rx2_* rx3_*}]
set_io_pin_constraint -region right:[expr {round($band_low + 10)}]-[expr {round($band_high - 10)}] \
  -pin_names [get_ports {out_*}]
set north_low [expr {round($east_x + $part_width)}]
set north_high [expr {int($buffer_x)}]
set_io_pin_constraint -region top:$north_low-$north_high \
  -pin_names [get_ports {ahb_* frame_sync fab_clk fab_rst_n scan_*}]
place_pins -hor_layers $edge_pin_layer -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

write_db $::env(OUT_DIR)/floorplan.odb
