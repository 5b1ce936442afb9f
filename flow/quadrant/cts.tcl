# Partition clock tree
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/quadrant/corners.tcl
set_threads

# Slow and fast are loaded together, so that hold is repaired at both.
set corners {slow fast}
open_partition_stage $::env(OUT_DIR)/place.odb $::env(SDC) $corners

apply_placement_rules
apply_routing_rules

# Port buffers
# Sign-off wants a buffer between every port that switches and the logic
# behind it, and the flops of the ports would otherwise take the pins straight.
# buffer_ports leaves out the clock and the scan controls, which case analysis
# holds constant.
buffer_ports
detailed_placement

# Tree
# The Liberty fanout limit of 8 binds clock nets too, so no leaf cluster may
# hold more than 8 sinks. The skew limit keeps the tree builder from spending
# skew on data paths beyond what the target leaves for routing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $::env(OUT_DIR)/cts.rpt

# Dwell read capture
# The tree balances the memories against the flops, so the flop that captures
# a dwell read may be clocked no later than the macro, and the read leaves the
# least of the period (6.9 ns clock to output at the slow corner). Each leaf
# that clocks such a flop gets one more buffer, a copy of its own, between it
# and all its sinks, which delays them by about a buffer's delay; the capture
# flops' paths onward to the result have 0.8 ns to spare. The whole leaf moves
# because a net that feeds both a buffer and flops would count as trunk. The
# macro is not moved earlier instead, because the memories are already the
# earliest clock pins, and the skew would widen.
set capture_leaves {}
foreach macro [insts_of_master $dwell_macro] {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      continue
    }
    dict set capture_leaves [[[[lindex $loads 0] getInst] findITerm CLK] getNet] 1
  }
}
set index 0
foreach leaf [dict keys $capture_leaves] {
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  set master [$driver getMaster]
  set buffer [odb::dbInst_create [block] $master capture_clkbuf_$index]
  set net [odb::dbNet_create [block] clknet_capture_$index]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $leaf
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "leaves of dwell capture flops behind one more buffer: $index"
detailed_placement

# Port budgets follow the tree
# The port delays of the constraints are set at the mean clock arrival of the
# flops once ::clock_tree_built is set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
set report $::env(OUT_DIR)/cts_report.txt
tee -file $report [list report_corner_slacks $corners]
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
tee -append -file $report {report_design_area}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_tns}
tee -append -file $report {report_tns -min}
foreach corner $corners {
  tee -append -file $report [list report_clock_latency -scenes $corner]
  tee -append -file $report [list report_clock_skew -scenes $corner]
}
tee -append -file $report {report_clock_arrivals}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}}
foreach corner $corners {
  tee -append -file $report [list report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1]
}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(OUT_DIR)/cts.odb
