# Top global and detailed routing
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/reset_tree.tcl
set_threads

set ::clock_tree_built 1
set corners {slow fast}
open_top_stage $::env(OUT_DIR)/trunk.odb $corners
set_propagated_clock [all_clocks]
apply_placement_rules
apply_top_routing_rules

# No more global placement, so the blockages go
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Antenna cells at the partitions
# The partition's abstract carries no antenna values, so the router cannot
# judge a wire into a partition input, nor one from a partition output into
# the top's gate. Each partition input gets a diode beside its pin, and each
# top gate that a partition drives one beside the gate.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diodes 0
proc add_diode {net x y name} {
  global diode_master diodes
  set diode [odb::dbInst_create [block] $diode_master $name]
  # The reset tree's nets are held from repair, and take their diodes too.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne "quadrant"} {
    continue
  }
  set part [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set tag [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    if {[$iterm isInputSignal]} {
      # Just outside the partition edge that the pin stands on
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list [expr {$x - [$part xMin]}] west [expr {[$part xMax] - $x}] east \
                      [expr {$y - [$part yMin]}] south [expr {[$part yMax] - $y}] north]
      switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
        west  {set x [expr {[$part xMin] - $diode_width}]}
        east  {set x [$part xMax]}
        south {set y [expr {[$part yMin] - $diode_height}]}
        north {set y [$part yMax]}
      }
      add_diode $net $x $y "part_diode_$tag"
    } elseif {[$iterm isOutputSignal]} {
      set count 0
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $net $x $y "gate_diode_${tag}_[incr count]"
      }
    }
  }
}
puts "antenna cells at the partitions: $diodes"
global_connect
detailed_placement
check_placement

# Global route
# Detailed routing starts only from a global route whose overflow is at most
# a thousandth of the tracks, so that no detailed route is spent on a layout
# that global routing already shows to be short of room.
set report $::env(OUT_DIR)/route_report.txt
tee -file $report [list global_route -allow_congestion -verbose -congestion_report_file $::env(OUT_DIR)/route_congestion.rpt]
set file [open $report]
set text [read $file]
close $file
if {![regexp {\nTotal\s+(\d+)\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> tracks overflow]} {
  error "no congestion total in $report"
}
puts [format "global route overflow: %d of %d tracks (%.3f%%)" $overflow $tracks [expr {100.0 * $overflow / $tracks}]]
if {$overflow > $tracks / 1000} {
  error "global route overflow of $overflow tracks is past the limit for detailed routing"
}
estimate_parasitics -global_routing
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}

# Repair on global routes, with hold seen at both corners
# Slew and load keep 20% in hand, because sign-off extracts the slow corner
# at 1.12 times the nominal capacitance and found partition outputs over
# their 300 fF limit. The case on scan_en and scan_mode is lifted for it, so
# that their trees are repaired too (scan_en reached 2.75 ns of slew at a
# partition pin).
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Shift-mode reset paths
# With scan_mode high the reset synchronizers are bypassed, and pix_rst_n and
# fab_rst_n reach every reset pin straight from their ports, within the same
# 7.8 ns bound that the functional constraints set from the ports. The
# functional mode never times those paths, and pix_rst_n missed by 0.69 ns at
# sign-off in the shift mode, so setup is repaired once with scan_mode at 1.
# With 0.3 ns in hand it still missed by 0.08 ns at sign-off, so 0.6 ns are
# kept.
set_case_analysis 1 [get_ports scan_mode]
repair_timing -setup -skip_pin_swap -setup_margin 0.6
set_case_analysis 0 [get_ports scan_mode]

repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement

# Hold cells for the buffer macros' write pins that found no free site in the
# pair channel went into the band, on the far side of the macro, and their
# long wires round it broke the slew limit at sign-off (1.42 ns against
# 0.60 ns). Slew is repaired again once the hold cells are legalized.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental

release_buffer_trees reset_*
repair_antennas $antenna_diode
check_placement
estimate_parasitics -global_routing
tee -append -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_top_clock_arrivals}
write_db $::env(OUT_DIR)/grt.odb

# Fill, without decap cells, which break the kit's Metal1 rule M1.b
filler_placement $fill_cells
check_placement

# Detailed route
# Creating route.stop in the output folder ends the route early, with the
# violations left in route_drc.rpt.
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_stop_file $::env(OUT_DIR)/route.stop

# Antennas and leftovers on the detailed routes
# The top's long wires across the partitions break the antenna ratio where
# the global routes did not show it, so diodes or bridges go in on the
# detailed routes. A violation that the router leaves over a partition, where
# a wire has no other layer, may clear in a further call, which goes on from
# the wires as they are. At most three such rounds are run.
proc router_violations {} {
  set file [open $::env(OUT_DIR)/route_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $::env(OUT_DIR)/route_antennas.rpt]
  set violations [router_violations]
  puts "route round $round: $violations router violations, $antennas nets over the antenna ratio"
  if {$antennas == 0 && $violations == 0} {
    break
  }
  if {$antennas > 0} {
    repair_antennas $antenna_diode
    check_placement
  }
  detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_stop_file $::env(OUT_DIR)/route.stop
}
check_antennas -report_file $::env(OUT_DIR)/route_antennas.rpt
check_placement
write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/route.def

# Reports on extracted wires
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set report $::env(OUT_DIR)/route_final_report.txt
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_top_clock_arrivals}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}}
tee -append -file $report {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
