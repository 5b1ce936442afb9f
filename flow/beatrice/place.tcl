# Top placement with scan stitched by location
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl
set_threads

set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib [partition_view slow]]
open_stage $::env(OUT_DIR)/pdn.odb $::env(SDC) $macro_libs

apply_placement_rules
apply_top_routing_rules

# Capture flops at the memory pins
place_capture_flops [list $buffer_macro]

# Stream registers
# The two register stages between the stream ports and the partitions, and
# the frame sequencer that makes their flags (its flops and the logic in front
# of them), are fenced into the west strip for global placement. Left free,
# the placer strings these flops out to the east strip, and the streams then
# cross the die and come back. Streams 0 and 1 go to the north row and are
# fenced above the middle of the channel between the rows, streams 2 and 3
# below it, so that no stream runs along that channel and turns into the
# channel between the columns. The frame sequencer, which serves all four,
# stands with the north streams. The fences come off before the repair, so
# that repeaters can stand there too.
set west [[[block] findInst u_quad2] getBBox]
set north [[[block] findInst u_quad0] getBBox]
set die [[block] getDieArea]
set middle_y [expr {([$west yMax] + [$north yMin]) / 2}]
set stream_width [llength [get_ports rx0_data*]]
set fences {}
foreach {side low high} [list north $middle_y [expr {[$north yMin] + [um $stream_rows_north]}] \
                              south [expr {[$west yMax] - [um $stream_rows_south]}] $middle_y] {
  set region [odb::dbRegion_create [block] stream_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$die xMin] $low [$west xMin] $high
  dict set fences $side [list $region [odb::dbGroup_create $region stream_registers_$side]]
}
set members {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[regexp {^(rx_data_q|stream_data)\\?\[(\d+)} $name -> - bit]} {
    set stream [expr {$bit / $stream_width}]
  } elseif {[regexp {^rx_valid_q\\?\[(\d+)} $name -> bit]} {
    set stream $bit
  } elseif {[regexp {^frame_sync_q|^u_frame_seq\.} $name]} {
    set stream 0
  } else {
    continue
  }
  dict lappend members [expr {$stream < 2 ? "north" : "south"}] $inst
}
set fenced {}
dict for {side fence} $fences {
  lassign $fence region group
  set flops [dict get $members $side]
  foreach inst [concat $flops [logic_cone $flops]] {
    if {![dict exists $fenced $inst]} {
      $group addInst $inst
      dict set fenced $inst 1
    }
  }
  puts "stream registers fenced into the $side of the west strip: [llength [$group getInsts]]"
}

# Output-buffer pairs
# Where the buffer's wrappers hold their own registers, each end pair's
# wrapper registers and its slices of the output stage, with the logic in
# front of them, are fenced into the pair's channel for global placement.
# Left free, the placer took one macro of each pair into the band with the
# wrapper's flags, and its output word ran along the east margin to its pins.
# With the flags in the band, their selects ran to every bit along both
# margins.
if {$buffer_pair_fences} {
  set stack [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
    [insts_of_master $buffer_macro]]
  foreach {upper lower} [list {*}[lrange $stack 0 1] {*}[lrange $stack end-1 end]] {
    set indexes {}
    foreach macro [list $upper $lower] {
      regexp {g_macro\\?\[(\d+)\\?\]} [$macro getName] -> index
      lappend indexes $index
    }
    set region [odb::dbRegion_create [block] buffer_pair_[lindex $indexes 0]]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {[[$upper getBBox] xMin] - [um $macro_halo]}] [[$lower getBBox] yMax] \
      [expr {[[$upper getBBox] xMax] + [um $macro_halo]}] [[$upper getBBox] yMin]
    set group [odb::dbGroup_create $region buffer_pair_registers_[lindex $indexes 0]]
    set flops {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {[regexp {^u_out_buffer\.g_macro\\?\[(\d+)\\?\]\.u_mem\.} $name -> index] && $index in $indexes
          && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      } elseif {[regexp {^u_out_stage\.(skid_data|out_data)\\?\[(\d+)} $name -> - bit] && $bit / 32 in $indexes} {
        lappend flops $inst
      }
    }
    foreach inst [concat $flops [logic_cone $flops]] {
      if {![dict exists $fenced $inst]} {
        $group addInst $inst
        dict set fenced $inst 1
      }
    }
    dict set fences pair_[lindex $indexes 0] [list $region $group]
    puts "output-buffer registers fenced into the channel of g_macro\[[join $indexes {] and [}]\]: [llength [$group getInsts]]"
  }
}

# Repeater rows stay empty until the repair
set repeater_blocks [block_repeater_rows]
set east [[[block] findInst u_quad3] getBBox]
set corridor_x [to_um [$east xMax]]
lappend repeater_blocks [create_blockage -region [list $corridor_x [to_um [$die yMin]] \
  [expr {$corridor_x + $corridor_repeaters}] [to_um [$die yMax]]]]
lappend repeater_blocks [create_blockage -region [list [to_um [$west xMax]] [to_um [$die yMin]] \
  [to_um [$east xMin]] [to_um [$die yMax]]]]
if {$north_rows_blocked} {
  lappend repeater_blocks [create_blockage -region [list [to_um [$die xMin]] [expr {[to_um [$die yMax]] - 20}] \
    [expr {$corridor_x + $top_corridor}] [to_um [$die yMax]]]]
}

# Placement, then scan stitched by location
# Stitched between the first placement and the timing-driven one, the chains
# were ordered on positions that the second placement moved by hundreds of
# microns, so the chains follow the final placement instead.
global_placement -density $place_density
global_placement -timing_driven -skip_initial_place -density $place_density
stitch_scan_chains {{8 pix_clk} {9 pix_clk} {10 pix_clk} {11 fab_clk}} $::env(OUT_DIR)/scan_chains.txt
foreach blockage $repeater_blocks {
  odb::dbBlockage_destroy $blockage
}
dict for {side fence} $fences {
  lassign $fence region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# Pixel reset synchronizer beside its pin
# pix_rst_n enters at the middle of the west edge, level with the channel
# between the rows, where the four partitions' reset pins stand too. Left
# where the placer put it, the synchronizer stood in the band 3.3 mm east,
# and in the shift mode the bypassed reset crossed the die twice on its way
# to the partitions. It moves only after global placement, because fixed at
# the pin from the start it drew its flops' neighbours along the channel.
set reset_pin [[[block] findBTerm pix_rst_n] getBBox]
set reset_x [expr {[$reset_pin xMax] + [um 20]}]
set reset_y [expr {([$reset_pin yMin] + [$reset_pin yMax]) / 2}]
foreach inst [lsort -command compare_names [[block] getInsts]] {
  if {[string match u_pix_reset.* [$inst getName]]} {
    fix_on_row $inst $reset_x $reset_y
  }
}

# Pixel reset tree
# The synchronizer's output reaches the four partitions' pins through strong
# buffers in the channel between the rows, the west pair first. The top's own
# flops stand in three places that the partitions separate: the west strip,
# the channel between the columns and the east strip with its corridor. Each
# gets a tree clustered by location, rooted where the channel meets it, so
# that no tree wire has to cross a partition. Every cell of the tree that
# lands in the channel is fixed there, since the channel stays blocked for
# placement, and the tree is kept out of every later repair.
set bypass [[block] findInst u_pix_reset.u_bypass]
set reset_net [[$bypass findITerm X] getNet]
set north_box [[[block] findInst u_quad0] getBBox]
set south_box [[[block] findInst u_quad2] getBBox]
set east_box [[[block] findInst u_quad1] getBBox]
set partition_pins {west {} east {}}
set loads {strip {} column {} east {}}
foreach iterm [strip_buffer_tree $reset_net] {
  set x [lindex [iterm_centre $iterm] 0]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend partition_pins [expr {$x < [$east_box xMin] ? "west" : "east"}] $iterm
  } elseif {$x < [$north_box xMin]} {
    dict lappend loads strip $iterm
  } elseif {$x < [$east_box xMin]} {
    dict lappend loads column $iterm
  } else {
    dict lappend loads east $iterm
  }
}
set channel_y [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
set tree_cells {}
set east_pin_x [lindex [iterm_centre [lindex [dict get $partition_pins east] 0]] 0]
set east_branch [add_tree_buffer reset_partitions_east sg13g2_buf_16 [expr {$east_pin_x + [um 20]}] $channel_y \
  [dict get $partition_pins east]]
build_buffer_tree [[$east_branch findITerm X] getNet] [dict get $loads east] reset_east \
  [expr {[$east_box xMax] + [um 30]}] $channel_y
set west_pin_x [lindex [iterm_centre [lindex [dict get $partition_pins west] 0]] 0]
set west_branch [add_tree_buffer reset_partitions_west sg13g2_buf_16 [expr {$west_pin_x + [um 20]}] $channel_y \
  [concat [dict get $partition_pins west] [list [$east_branch findITerm A]]]]
if {[llength [dict get $loads column]]} {
  build_buffer_tree [[$west_branch findITerm X] getNet] [dict get $loads column] reset_column \
    [expr {([$north_box xMax] + [$east_box xMin]) / 2}] $channel_y
}
set bypass_box [$bypass getBBox]
set root_x [expr {[$bypass_box xMax] + [um 10]}]
set root_y [expr {([$bypass_box yMin] + [$bypass_box yMax]) / 2}]
set partition_root [add_tree_buffer reset_partitions sg13g2_buf_16 $root_x $root_y [list [$west_branch findITerm A]]]
[$partition_root findITerm A] connect $reset_net
if {[llength [dict get $loads strip]]} {
  build_buffer_tree $reset_net [dict get $loads strip] reset_strip $root_x $root_y
}
set fixed 0
foreach inst $tree_cells {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > [$north_box xMin] && $x < [$east_box xMax] && $y > [$south_box yMax] && $y < [$north_box yMin]} {
    fix_on_row $inst $x $y
    incr fixed
  }
}
puts "reset tree cells fixed in the channel between the rows: $fixed"
set channel_blockages [row_channel_blockages]
set channel_box [blockages_box $channel_blockages]
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
block_around_cells {*}$channel_box
global_connect
hold_buffer_tree $tree_cells

# Port buffers and repair
# The functional constraints hold scan_en and scan_mode at 0, and buffer_ports
# and the repair leave a net under case analysis whole. The case is lifted
# for them, so that every port gets a buffer of its own and scan_en its
# buffer tree, and set again for the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repeaters beside the east partitions
# A wire over a partition can only run straight on Metal5, so the repeaters
# in the channel between the columns, in the corridor and in the margin west
# of the macros stand level with the partition pin at its end. Each is passed
# twice, so that a second repeater behind the first follows it.
set column_channel [list [$west xMax] [$die yMin] [$east xMin] [$die yMax]]
set corridor_column [list [$east xMax] [$die yMin] [expr {[$east xMax] + [um [expr {$top_corridor + $buffer_margin}]]}] [$die yMax]]
proc align_repeaters {} {
  global column_channel corridor_column
  set aligned [align_with_pins $column_channel {}]
  set aligned [dict merge $aligned [align_with_pins $column_channel $aligned]]
  set aligned [dict merge $aligned [align_with_pins $corridor_column $aligned]]
  set aligned [dict merge $aligned [align_with_pins $corridor_column $aligned]]
  puts "cells aligned with partition pins: [dict size $aligned]"
}
align_repeaters
detailed_placement

# Setup repair
# The wires across the partitions run 1.5 mm between repeaters, and the
# repair after placement buffers them for slew only.
estimate_parasitics -placement
repair_timing -setup
align_repeaters
detailed_placement
source $::env(FLOW_DIR)/common/tie_cells.tcl; build_tie_cells
check_placement

# Reports
set report $::env(OUT_DIR)/place_report.txt
estimate_parasitics -placement
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def

# Global route, for overflow only
# Clock nets stay out: before the tree each is one net of thousands of pins.
set congestion $::env(OUT_DIR)/congestion.rpt
tee -append -file $report [list global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose \
  -congestion_report_file $congestion]
