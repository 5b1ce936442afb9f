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
# different x positions, so abutted they short VDD to VSS. One grid step
# keeps them apart and the dwell pair on the 1.68 um grid.
set y [expr {$y - $die_grid - $dwell_height}]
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
# Every signal pin stands on Metal3 within the corridor: the streams on the
# west edge below the dwell memories, and the results, sums, gains,
# configuration, edge exchange and scan on the east edge. Only pix_clk and
# pix_rst_n are on the inner (south) edge. The top then reaches each pin on
# Metal5 straight across the corridor of the partition beside it, since it has
# no layer for a jog over a partition. The edge exchange and the configuration
# inputs, which the top joins between the two partitions of a column, keep
# closest to the inner edge.
set west_end {in_*}
set shared {cfg_req cfg_write cfg_addr* cfg_wdata* edge_*}
set east_end {res_* sum_* gain* cfg_ack cfg_rdata* scan_*}
set west_top [expr {round([to_um [[[lindex $dwell_insts 1] getBBox] yMin]] - 2 * $macro_halo)}]
set shared_top 120
set east_top [expr {round($corridor_height - 10)}]
set_io_pin_constraint -region left:10-$west_top -pin_names [get_ports $west_end]
set_io_pin_constraint -region right:10-$shared_top -pin_names [get_ports $shared]
set_io_pin_constraint -region right:$shared_top-$east_top -pin_names [get_ports $east_end]
set middle [expr {round($width / 2.0 / $site_width) * $site_width}]
place_pin -pin_name pix_clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name pix_rst_n -layer $pin_layer -location [list [expr {$middle + 9.6}] 0] -force_to_die_boundary
place_pins -hor_layers $edge_pin_layer -ver_layers $pin_layer -corner_avoidance 10 \
  -min_distance 1 -min_distance_in_tracks -exclude top:* -exclude bottom:* \
  -exclude left:$west_top-[expr {round($height)}] -exclude right:$east_top-[expr {round($height)}]

write_db $::env(OUT_DIR)/floorplan.odb
