# Partition floorplan, last part: the pins placed on the outline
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
