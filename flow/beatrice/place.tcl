# Top placement with scan stitched by location
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
set_threads

set macro_libs [list $sram_dir/lib/${buffer_macro}_$slow_corner.lib $::env(PARTITION_DIR)/place.slow.lib]
open_stage $::env(OUT_DIR)/pdn.odb $::env(SDC) $macro_libs

apply_placement_rules
apply_routing_rules

# Capture flops at the memory pins
place_capture_flops [list $buffer_macro]

# Stream registers
# The two register stages between the stream ports and the partitions, and
# the frame sequencer that makes their flags (its flops and the logic in front
# of them), are fenced into the west strip for global placement. Left free,
# the placer strings these flops out to the east strip, and the streams then
# cross the die and come back. The fence comes off before the repair, so that
# repeaters can stand there too.
set west [[[block] findInst u_quad2] getBBox]
set north [[[block] findInst u_quad0] getBBox]
set die [[block] getDieArea]
set region [odb::dbRegion_create [block] west_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$die xMin] [expr {[$west yMax] - [um $stream_rows]}] [$west xMin] \
  [expr {[$north yMin] + [um $stream_rows]}]
set group [odb::dbGroup_create $region stream_registers]
set flops {}
foreach inst [[block] getInsts] {
  if {[regexp {^(rx_data_q|rx_valid_q|stream_data)\\?\[|^frame_sync_q|^u_frame_seq\.} [$inst getName]]} {
    lappend flops $inst
  }
}
foreach inst [concat $flops [logic_cone $flops]] {
  $group addInst $inst
}
puts "stream registers fenced into the west strip: [llength [$group getInsts]]"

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
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
estimate_parasitics -placement
# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis whole. The case is lifted for the repair, so that scan_en gets
# its buffer tree, and set again for the reports.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repeaters beside the east partitions
set column_channel [list [$west xMax] [$die yMin] [$east xMin] [$die yMax]]
set corridor_column [list [$east xMax] [$die yMin] [expr {[$east xMax] + [um $corridor_repeaters]}] [$die yMax]]
set aligned [align_with_pins $column_channel {}]
set aligned [dict merge $aligned [align_with_pins $corridor_column $aligned]]
puts "repeaters aligned with partition pins: [dict size $aligned]"
detailed_placement

# Setup repair
# The wires across the partitions run 1.5 mm between repeaters, and the
# repair after placement buffers them for slew only.
estimate_parasitics -placement
repair_timing -setup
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
