# Top floorplan, last part: row segments parted and the pins placed
# A row segment that continues another end to end is dropped when it is
# shorter than the strap pitch, and parted from it by one site otherwise.
# The legalizer placed cells across such joints, and the placement check then
# found them off their rows (DPL-0004). A short segment is not parted, since
# its rails would then meet no strap.
set segments {}
foreach row [[block] getRows] {
  dict lappend segments [[$row getBBox] yMin] $row
}
set parted 0
dict for {y rows} $segments {
  set ends {}
  foreach row $rows {
    dict set ends [[$row getBBox] xMax] 1
  }
  foreach row $rows {
    set box [$row getBBox]
    if {![dict exists $ends [$box xMin]]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {[$box dx] >= [um $strap_pitch]} {
      odb::dbRow_create [block] $name $site [expr {[$box xMin] + $step}] $y $orient HORIZONTAL \
        [expr {[$box dx] / $step - 1}] $step
    }
    incr parted
  }
}
puts "row segments parted from the one before: $parted"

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
# channel of its pair, or for a macro beside the band level with the band
# next to its pin edge, so that read data and the output stage stay beside
# the macro and never run along the east margin.
proc slice_ports {insts} {
  set slice {}
  foreach inst $insts {
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "no macro index in [$inst getName]"
    }
    for {set bit [expr {32 * $index}]} {$bit < 32 * $index + 32} {incr bit} {
      lappend slice "out_data\[$bit\]"
    }
  }
  return [get_ports $slice]
}
foreach {upper lower} $pairs {
  set low [expr {round([to_um [[$lower getBBox] yMax]] + 5)}]
  set high [expr {round([to_um [[$upper getBBox] yMin]] - 5)}]
  set_io_pin_constraint -region right:$low-$high -pin_names [slice_ports [list $upper $lower]]
}
set single_span 60
set_io_pin_constraint -region right:[expr {round($band_high - 5 - $single_span)}]-[expr {round($band_high - 5)}] \
  -pin_names [slice_ports [list [lindex $buffers 2]]]
set_io_pin_constraint -region right:[expr {round($band_low + 5)}]-[expr {round($band_low + 5 + $single_span)}] \
  -pin_names [slice_ports [list [lindex $buffers 3]]]
set band_middle [expr {($band_low + $band_high) / 2}]
set_io_pin_constraint -region right:[expr {round($band_middle - 50)}]-[expr {round($band_middle + 50)}] \
  -pin_names [get_ports {out_valid out_last out_bad out_ready}]
# The scan ports of the west partitions' chains stand above the channel
# between the columns, 920 to 1450 um from where those chains enter the
# partitions; their buffers stand in the rows kept under the north edge.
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
