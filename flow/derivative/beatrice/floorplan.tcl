# Top floorplan of revision 2.0: four partitions, the output buffer and the pins
source $::env(FLOW_DIR)/beatrice/floorplan_start.tcl

# Output buffer
# One pair at each end of the stack, each around a channel that runs west to
# east, and one macro on each side of the band with its pins facing it. The
# band is then centred on the channel between the partition rows and faces
# both rows' corridors, so the traffic of the south partitions enters it
# straight instead of turning in the corridor. Write data and addresses of
# the end pairs come in past the west side of the stack, and read data leaves
# past the east side.
set buffers [insts_of_master $buffer_macro]
if {[llength $buffers] != 6} {
  error "expected six output-buffer macros, found [llength $buffers]"
}
set buffer_width [to_um [$buffer_master getWidth]]
set buffer_height [to_um [$buffer_master getHeight]]
set buffer_x [expr {$width - $east_strip + $buffer_margin}]
set pair_height [expr {2 * $buffer_height + $buffer_channel}]
# A macro beside the band stands two grid steps from the pair behind it.
# Abutted, the wells at the macros' edges came closer than the kit's 1.8 um
# (rule NW.b1).
set pair_gap [expr {2 * $die_grid}]
set band_low [expr {$pair_height + $pair_gap + $buffer_height}]
set band_high [expr {$height - $band_low}]
set slots [list \
  [expr {$height - $buffer_height}] R0 \
  [expr {$height - $pair_height}] MX \
  $band_high R0 \
  [expr {$pair_height + $pair_gap}] MX \
  [expr {$buffer_height + $buffer_channel}] R0 \
  0 MX]
foreach inst $buffers {y orient} $slots {
  place_macro_at $inst $buffer_x $y $orient
}

set pairs [list [lindex $buffers 0] [lindex $buffers 1] [lindex $buffers 4] [lindex $buffers 5]]
puts [format "top logic band from %.2f to %.2f um (%.2f um)" $band_low $band_high [expr {$band_high - $band_low}]]

# Rows
# The top keeps rows where its logic and repeaters belong, and leaves the
# rest to routing.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {upper lower} $pairs {
  clear_channel_rows [expr {$buffer_x - $macro_halo}] [to_um [[$lower getBBox] yMax]] \
    [expr {$buffer_x + $buffer_width + $macro_halo}] [to_um [[$upper getBBox] yMin]] $buffer_edge_rows
}

# Rows that reach into the box lose the part of them inside it
proc cut_row_span {x0 y0 x1 y1} {
  set x0 [um $x0]
  set y0 [um $y0]
  set x1 [um $x1]
  set y1 [um $y1]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_west $site $left $y $orient HORIZONTAL $west_sites $step
    }
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    if {$start < $right} {
      odb::dbRow_create [block] ${name}_east $site $start $y $orient HORIZONTAL [expr {($right - $start) / $step}] $step
    }
  }
}

# Margins of the macro stack
# Both margins carry the wires that run north and south past the stack, the
# write data of the end pairs on the west side and the read data on the east
# side. On the release build the east margin's rows were the emptiest of the
# east strip: its repeater column beside the stack held about 1,000 um2 of
# cells on 15,700 um2 of rows, and the band's rows there were about 30% full.
# The east margin therefore keeps no rows, and the west margin keeps its
# column beside the stack only, at half the width, since that column held
# 2,400 um2 of cells in 20.16 um over 1,500 um of height. In the band, the
# band's own rows stand a few microns away, so its rows end at the macros'
# halo on both sides.
# The rows level with the channel between the partition rows and the middle
# rows of the two pair channels stay whole across the west margin. The former
# carry the supply from the west half into the band below TopMetal1, and the
# latter join the column's ground rails to the grid, since the only strap
# over the column is a VDD one. With either cut, the power grid check found
# the west half or the column apart from the rest.
set west_margin [expr {$width - $east_strip}]
set east_margin [expr {$buffer_x + $buffer_width + $macro_halo}]
set channel_low [expr {$south_y + $part_height}]
set kept [list $channel_low $north_y]
foreach {upper lower} $pairs {
  set middle [expr {([to_um [[$lower getBBox] yMax]] + [to_um [[$upper getBBox] yMin]]) / 2}]
  lappend kept [expr {$middle - 2 * $row_height}] [expr {$middle + 2 * $row_height}]
}
set kept [lsort -real $kept]
foreach {low high} [list 0 {*}$kept $height] {
  cut_row_span [expr {$west_margin + $write_repeaters}] $low [expr {$buffer_x - $macro_halo}] $high
}
foreach {low high} [list $band_low $channel_low $north_y $band_high] {
  cut_row_span $west_margin $low [expr {$buffer_x - $macro_halo}] $high
}
cut_row_span $east_margin 0 $width $height

# Corridor and the channel between the partition columns: rows only level
# with the partitions' signal pins, for their repeaters, and in the corridor
# only a column of them. The rows reach 20 um past the outermost pins for
# the repeaters that do not fit level with their own. On the release build
# the rows from 20 to 40 um out held 40 um2 of cells in all. The rows of the channel between the partition rows stay whole,
# since their rails are the only supply path from the west half to the east
# strip below TopMetal1.
proc signal_pin_ys {inst_name} {
  set ys {}
  foreach iterm [[[block] findInst $inst_name] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && ![string match pix_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [to_um [$box yMin]] [to_um [$box yMax]]
    }
  }
  return $ys
}
set corridor_x [expr {$east_x + $part_width}]
set column_x [expr {$west_x + $part_width}]
set edge_rows_low [expr {[tcl::mathfunc::min {*}[signal_pin_ys u_quad2]] - 20}]
set edge_rows_high [expr {[tcl::mathfunc::max {*}[signal_pin_ys u_quad0]] + 20}]
# Five rows stay under the north edge, beside the scan pins that stand above
# the channel and corridor, so that the ECO's port buffers find a row within
# the reach it allows them (run handoff-5: the nearest row was 877 um away).
foreach {x0 x1} [list $column_x $east_x $corridor_x [expr {$corridor_x + $top_corridor}]] {
  clear_channel_rows $x0 0 $x1 $edge_rows_low 0 0
  clear_channel_rows $x0 $edge_rows_high $x1 [expr {$height - 20}] 0 0
}
foreach {low high} [list $edge_rows_low [expr {$south_y + $part_height}] $north_y $edge_rows_high] {
  clear_channel_rows [expr {$corridor_x + $corridor_repeaters}] $low [expr {$corridor_x + $top_corridor}] $high 0 0
}

# Channel between the partition rows: rows only within 100 um of each group
# of inner-edge pins (the clock and reset pins, the row exchange), and one
# row along the middle for the trunk and reset repeaters, whose rails also
# join the straps across the channel. The rest of the channel held no cell.
# At 40 um the trunk stage moved a leaf buffer of pix_clk off its row.
proc inner_pin_groups {inst_name} {
  set xs {}
  foreach iterm [[[block] findInst $inst_name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      if {[$box yMin] < [um [expr {$::south_y + $::part_height + 1}]] && [$box yMax] > [um [expr {$::south_y + $::part_height - 1}]]} {
        lappend xs [to_um [$box xMin]] [to_um [$box xMax]]
      }
    }
  }
  set groups {}
  foreach x [lsort -real $xs] {
    if {[llength $groups] && $x - [lindex $groups end] < 80} {
      lset groups end $x
    } else {
      lappend groups $x $x
    }
  }
  return $groups
}
set channel_low [expr {$south_y + $part_height}]
set channel_middle [expr {($channel_low + $north_y) / 2}]
foreach name {u_quad2 u_quad3} {
  set x0 [to_um [[[[block] findInst $name] getBBox] xMin]]
  foreach {low high} [inner_pin_groups $name] {
    if {$low - 100 > $x0} {
      clear_channel_rows $x0 $channel_low [expr {$low - 100}] [expr {$channel_middle - 0.01}] 0 0
      clear_channel_rows $x0 [expr {$channel_middle + 0.01}] [expr {$low - 100}] $north_y 0 0
    }
    set x0 [expr {$high + 100}]
  }
}

# The channel between the partition rows is kept for the trunk of pix_clk,
# up to the band. Repeaters that the repair dropped over a partition were
# otherwise legalized into it, and cells in its corridor part drew the west
# partitions' wires along it and down or up the channel between the columns.
create_blockage -region [list $west_x [expr {$south_y + $part_height}] [expr {$corridor_x + $top_corridor}] $north_y]

# West strip: rows level with the stream ports and the partitions' stream pins
set stream_low [expr {$south_y + $part_height - $stream_rows_south}]
set stream_high [expr {$north_y + $stream_rows_north}]
clear_channel_rows 0 0 $west_x $stream_low 0 0
# Five rows stay under the north edge of the west strip, beside frame_sync's
# pin, for its port buffer. On release 1.0 the strip had no rows there, and
# the buffer stood 436 um from the pin in the full rows of the stream stages.
clear_channel_rows 0 $stream_high $west_x [expr {$height - 20}] 0 0

source $::env(FLOW_DIR)/beatrice/floorplan_pins.tcl

write_db $::env(OUT_DIR)/floorplan.odb
