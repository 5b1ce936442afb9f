# Top placement with scan stitched by location
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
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
foreach {side low high} [list north $middle_y [expr {[$north yMin] + [um $stream_rows]}] \
                              south [expr {[$west yMax] - [um $stream_rows]}] $middle_y] {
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

# Repeater rows stay empty until the repair
set repeater_blocks [block_repeater_rows]
set east [[[block] findInst u_quad3] getBBox]
set corridor_x [to_um [$east xMax]]
lappend repeater_blocks [create_blockage -region [list $corridor_x [to_um [$die yMin]] \
  [expr {$corridor_x + $corridor_repeaters}] [to_um [$die yMax]]]]
lappend repeater_blocks [create_blockage -region [list [to_um [$west xMax]] [to_um [$die yMin]] \
  [to_um [$east xMin]] [to_um [$die yMax]]]]

# First placement, for the chain order
global_placement -density $place_density
stitch_scan_chains {{8 pix_clk} {9 pix_clk} {10 pix_clk} {11 fab_clk}} $::env(OUT_DIR)/scan_chains.txt

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $place_density
foreach blockage $repeater_blocks {
  odb::dbBlockage_destroy $blockage
}
dict for {side fence} $fences {
  lassign $fence region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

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
# in the channel between the columns and in the corridor column stand level
# with the partition pin at its end. The channel is passed twice, so that a
# second repeater behind the first follows it.
set column_channel [list [$west xMax] [$die yMin] [$east xMin] [$die yMax]]
set corridor_column [list [$east xMax] [$die yMin] [expr {[$east xMax] + [um $corridor_repeaters]}] [$die yMax]]
proc align_repeaters {} {
  global column_channel corridor_column
  set aligned [align_with_pins $column_channel {}]
  set aligned [dict merge $aligned [align_with_pins $column_channel $aligned]]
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
