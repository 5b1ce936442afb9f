# Top floorplan: four partitions, the output buffer and the pins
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
# Three facing pairs, one at the north end and two at the south end, each
# around a channel that runs west to east. Write data and addresses come in
# past the west side of the stacks, and read data leaves past the east side.
set buffers [insts_of_master $buffer_macro]
if {[llength $buffers] != 6} {
  error "expected six output-buffer macros, found [llength $buffers]"
}
set buffer_width [to_um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [to_um [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_x [expr {$width - $east_strip + $buffer_margin}]
set pair_height [expr {2 * $buffer_height + $buffer_channel}]
# The two south pairs stand two grid steps apart. Abutted, the wells at the
# macros' edges came closer than the kit's 1.8 um (rule NW.b1).
set pair_gap [expr {2 * $die_grid}]
set slots [list \
  [expr {$height - $buffer_height}] R0 \
  [expr {$height - $pair_height}] MX \
  [expr {$pair_height + $pair_gap + $buffer_channel + $buffer_height}] R0 \
  [expr {$pair_height + $pair_gap}] MX \
  [expr {$buffer_height + $buffer_channel}] R0 \
  0 MX]
foreach inst $buffers {y orient} $slots {
  place_macro_at $inst $buffer_x $y $orient
}
set band_low [expr {2 * $pair_height + $pair_gap}]
set band_high [expr {$height - $pair_height}]
puts [format "top logic band from %.2f to %.2f um (%.2f um)" $band_low $band_high [expr {$band_high - $band_low}]]

# Rows
# The top keeps rows where its logic and repeaters belong, and leaves the
# rest to routing.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {upper lower} $buffers {
  clear_channel_rows [expr {$buffer_x - $macro_halo}] [to_um [[$lower getBBox] yMax]] \
    [expr {$buffer_x + $buffer_width + $macro_halo}] [to_um [[$upper getBBox] yMin]] 3
}

# East of the macro stacks only a column for the repeaters of the read data
foreach {low high} [list 0 $band_low $band_high $height] {
  clear_channel_rows [expr {$buffer_x + $buffer_width + $macro_halo + $read_repeaters}] $low $width $high 0 0
}

# Corridor: a column for repeaters along the east partitions. The rows of the
# channel between the partition rows stay whole, since their rails are the
# only supply path from the west half to the east strip below TopMetal1.
set corridor_x [expr {$east_x + $part_width}]
foreach {low high} [list 0 [expr {$south_y + $part_height}] $north_y $height] {
  clear_channel_rows [expr {$corridor_x + $corridor_repeaters}] $low [expr {$corridor_x + $top_corridor}] $high 0 0
}

# The channel between the partition rows is kept for the trunk of pix_clk.
# Repeaters that the repair drops over a partition are otherwise legalized
# into it, and their wires then leave the corridors for the channel.
create_blockage -region [list $west_x [expr {$south_y + $part_height}] $corridor_x $north_y]

# West strip: rows level with the stream ports and the partitions' stream pins
set stream_low [expr {$south_y + $part_height - $stream_rows}]
set stream_high [expr {$north_y + $stream_rows}]
clear_channel_rows 0 0 $west_x $stream_low 0 0
clear_channel_rows 0 $stream_high $west_x $height 0 0

# Channel between the partition columns: rows from the south corridor up to
# the north edge, for the repeaters of the wires that leave the west
# partitions and of the west chains' scan wires to their ports
set column_x [expr {$west_x + $part_width}]
clear_channel_rows $column_x 0 $east_x [expr {$south_y + $part_height - $corridor_height}] 0 0

# Pins
# Each pair of streams enters at the west edge level with the stream pins of
# the partition that it passes first, so that both streams run straight east
# on Metal5: one to that partition, the other across its corridor to the
# partition beside it.
proc stream_pin_span {inst_name} {
  set ys {}
  foreach iterm [[[block] findInst $inst_name] getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [to_um [$box yMin]] [to_um [$box yMax]]
    }
  }
  return "[expr {round([tcl::mathfunc::min {*}$ys])}]-[expr {round([tcl::mathfunc::max {*}$ys])}]"
}
set middle [expr {($south_y + $part_height + $north_y) / 2.0}]
place_pin -pin_name pix_clk -layer $edge_pin_layer -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer $edge_pin_layer -location [list 0 [expr {$middle + 0.84}]] \
  -force_to_die_boundary
set_io_pin_constraint -region left:[stream_pin_span u_quad0] -pin_names [get_ports {rx0_* rx1_*}]
set_io_pin_constraint -region left:[stream_pin_span u_quad2] -pin_names [get_ports {rx2_* rx3_*}]
# The output word is split over the six macros, 32 bits each (out_data bits
# 32m to 32m + 31 from g_macro[m]). Each slice leaves by pins level with the
# channel of its macro pair, so that read data and the output stage stay in
# that channel and never run up the east margin to the band.
foreach {upper lower} $buffers {
  set low [expr {round([to_um [[$lower getBBox] yMax]] + 5)}]
  set high [expr {round([to_um [[$upper getBBox] yMin]] - 5)}]
  set slice {}
  foreach inst [list $upper $lower] {
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "no macro index in [$inst getName]"
    }
    for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
      lappend slice "out_data\[$bit\]"
    }
  }
  set_io_pin_constraint -region right:$low-$high -pin_names [get_ports $slice]
}
set_io_pin_constraint -region right:[expr {round($band_low + 10)}]-[expr {round($band_high - 10)}] \
  -pin_names [get_ports {out_valid out_last out_bad out_ready}]
# The scan ports of the west partitions' chains stand above the channel
# between the columns, where those chains leave the partitions.
set north_low [expr {round($east_x + $part_width)}]
set north_high [expr {int($buffer_x)}]
set west_scan {scan_in[0] scan_in[1] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[4] scan_out[5]}
set east_scan {scan_in[2] scan_in[3] scan_in[6] scan_in[7] scan_out[2] scan_out[3] scan_out[6] scan_out[7]
               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
set_io_pin_constraint -region top:[expr {round($west_x + $part_width + 4)}]-[expr {round($east_x - 4)}] \
  -pin_names [get_ports $west_scan]
set_io_pin_constraint -region top:$north_low-$north_high \
  -pin_names [concat [get_ports {ahb_* fab_clk fab_rst_n scan_en scan_mode}] [get_ports $east_scan]]
set_io_pin_constraint -region top:4-[expr {round($west_x - 4)}] -pin_names [get_ports frame_sync]
# Two tracks between pins, so that each pin can be reached by a via of its own
place_pins -hor_layers $edge_pin_layer -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DIR)/floorplan.odb
