# Top clock trees
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl
set_threads

set corners {slow fast}
open_top_stage $::env(OUT_DIR)/place.odb $corners
apply_placement_rules
apply_top_routing_rules

# Channel between the partition rows
# Placement kept it empty for the trunk of pix_clk, which runs east along it
# to the partitions' clock pins. It is opened for the tree and closed again
# for the repair, with the tree's buffers in it fixed.
# The blockage stands in pieces round the reset tree's buffers fixed there.
set channel_blockages [row_channel_blockages]
if {![llength $channel_blockages]} {
  error "no blockage over the channel between the partition rows"
}
set channel_box [blockages_box $channel_blockages]
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Tree
# The partitions' views carry their own tree as max_clock_tree_path, so the
# builder balances the top's flops against the partitions' flops and not
# against their clock pins. Leaves hold at most 8 sinks for the Liberty fanout
# limit.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $::env(OUT_DIR)/cts.rpt

# Partition clock pins
# Balanced by the views' insertion, the partitions' flops still came out
# about 0.2 ns before the top's flops and their memories 0.3 ns before the
# top's memories, and the flat skew measured 0.76 ns. One buffer in front of
# each partition's clock pin, in the channel between the rows, moves the whole
# partition about 0.24 ns later and brought the flat skew under 0.6 ns.
set channel_y [to_um [expr {([lindex $channel_box 1] + [lindex $channel_box 3]) / 2}]]
foreach inst [insts_of_master quadrant] {
  set name [$inst getName]
  set pin [[$inst findITerm pix_clk] getBBox]
  set pin_x [to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $name/pix_clk] -location [list [expr {$pin_x + 6}] $channel_y] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
}
detailed_placement

# The same buffer made the flat skew 0.72 ns on a later build, whose tree
# reached the partitions 0.2 ns later. So the delay stays only where it
# narrows the flat spread, estimated from the top's own sinks and the
# partition's arrivals behind its pin, as its final report gives them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set inside [partition_clock_arrivals $::env(PARTITION_DIR)/final_report.txt]
set top_sinks [top_clock_arrival_range pix_clk]
set delay_buffers {}
foreach inst [insts_of_master quadrant] {
  set driver [[[$inst findITerm pix_clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_1"} {
    error "no delay buffer in front of [$inst getName]/pix_clk"
  }
  lappend delay_buffers [[$driver getInst] getName]
}
set spread_with [flat_clock_spread $top_sinks $inside \
  [lmap name $delay_buffers {get_property [get_pins $name/X] arrival_max_rise}]]
set spread_without [flat_clock_spread $top_sinks $inside \
  [lmap name $delay_buffers {get_property [get_pins $name/A] arrival_max_rise}]]
puts [format "estimated flat pix_clk spread: %.3f ns with the partition clock delay, %.3f ns without" \
  $spread_with $spread_without]
if {$spread_without < $spread_with} {
  remove_buffers {*}$delay_buffers
  detailed_placement
  puts "partition clock delay removed"
}

# The blockage comes back around the tree's buffers, which stay fixed
lassign $channel_box x0 y0 x1 y1
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
      && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts "tree cells fixed in the channel between the rows: [block_around_cells {*}$channel_box]"

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(OUT_DIR)/cts_report.txt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_top_clock_arrivals}

# Repair
# Buffers stay in. When a sizing pass left an endpoint a few ps short, the
# repair took out about 2,500 buffers and put back 1,900 with no regard to the
# partition pins that the channel repeaters line up with, and the routing
# stage's overflow rose from about 300 to 3,000 to 6,500 tracks.
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_hold
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
tee -append -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_top_clock_arrivals}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(OUT_DIR)/cts.odb
