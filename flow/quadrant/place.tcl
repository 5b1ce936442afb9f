# Partition placement with scan stitched by location
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl
set_threads

set macro_libs [list $sram_dir/lib/${map_macro}_$slow_corner.lib $sram_dir/lib/${dwell_macro}_$slow_corner.lib]
open_stage $::env(OUT_DIR)/pdn.odb $::env(SDC) $macro_libs

apply_placement_rules
apply_routing_rules

# Capture flops at the memory pins
place_capture_flops [list $map_macro $dwell_macro]

# Repeater rows of the channels stay empty until the repair
set blockages [block_repeater_rows]

# The port buffers go in front of the east pins at the clock tree stage, and
# with logic beside them the corridor's Metal3 there ran out. Global placement
# keeps the logic off that strip.
lappend blockages [create_blockage -region [list [expr {$partition_width - 20}] 0 $partition_width $corridor_height]]

# The vertical exchange's port buffers go under its pins on the inner edge,
# which the same strip keeps for them.
set row_west $partition_width
foreach bterm [[block] getBTerms] {
  if {[string match edge_*_row_* [$bterm getName]]} {
    set row_west [expr {min($row_west, [to_um [[$bterm getBBox] xMin]])}]
  }
}
lappend blockages [create_blockage -region [list [expr {$row_west - 10}] 0 [expr {$partition_width - 20}] 10]]

# Metal3 is the corridor's only horizontal layer, against Metal3 and Metal5
# above it, yet global placement filled its rows as densely as the others
# (72% with padding), and the line buffer's wires there took every track that
# global routing gives. The limit counts against the placement density, so a
# corridor_density of 80 leaves its rows about 61% full.
lappend blockages [create_blockage -region [list 0 0 [expr {$partition_width - 20}] $corridor_height] \
  -max_density $corridor_density]

# Flops and buffers that drive a memory from outside its channel settled
# beside the macro's corner at the channel's mouth, and their wires climbed
# along the macro's edge through the one gcell that the macro half covers. A
# strip two gcells wide beside each corner keeps them far enough east.
foreach master_name [list $map_macro $dwell_macro] {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [insts_of_master $master_name]]
  lassign $pair lower upper
  set x [expr {[to_um [[$lower getBBox] xMax]] + $macro_halo}]
  set bottom [to_um [[$lower getBBox] yMax]]
  set top [to_um [[$upper getBBox] yMin]]
  lappend blockages [create_blockage -region [list $x [expr {$bottom - 60}] [expr {$x + 14.4}] $bottom]]
  lappend blockages [create_blockage -region [list $x $top [expr {$x + 14.4}] [expr {$top + 60}]]]
}

# Placement, then scan stitched by location
# Stitched between the first placement and the timing-driven one, the chains
# were ordered on positions that the second placement moved by hundreds of
# microns, so the chains follow the final placement instead.
global_placement -density $place_density
global_placement -timing_driven -skip_initial_place -density $place_density
stitch_scan_chains {{0 pix_clk} {1 pix_clk}} $::env(OUT_DIR)/scan_chains.txt
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# Reset tree
# Left to the repair, pix_rst_n became chains of small buffers that took
# 3.6 ns from the pin to the farthest flop at the slow corner. We build it as
# a tree clustered by location instead, rooted beside the pin, and keep it out
# of every later repair.
set reset_port [[block] findBTerm pix_rst_n]
set reset_net [$reset_port getNet]
set reset_pin [$reset_port getBBox]
set tree_cells {}
build_buffer_tree $reset_net [strip_buffer_tree $reset_net] reset_tree \
  [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}] [expr {[$reset_pin yMax] + [um 5]}]
global_connect
hold_buffer_tree $tree_cells

# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis whole. The case is lifted for the repair, so that scan_en gets
# its buffer tree, and set again for the reports.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
