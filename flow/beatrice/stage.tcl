# Opening of a top stage: timing views by corner, routing rules and clock reports

source $::env(FLOW_DIR)/common/corners.tcl

# The routed partition's timing views, one for each corner
proc partition_view {corner} {
  set view $::env(PARTITION_DIR)/quadrant.$corner.lib
  if {![file exists $view]} {
    error "no $corner timing view of the routed partition in $::env(PARTITION_DIR)"
  }
  return $view
}

# Opens a stage with the slow corner alone, or with slow and fast so that
# repair sees hold at both.
proc open_top_stage {db_file corners} {
  global buffer_macro
  open_corner_stage $db_file $::env(SDC) $corners [list $buffer_macro] partition_view
}

# The top keeps less of Metal2 back than the partition, 50% in place of 65%.
# Most of its vertical wiring runs in the corridor and the margins, which have
# few rows or none, so a reserve for pin access there only takes tracks from
# the wires. At 65% the first routed floorplan overflowed global routing by
# 721 tracks, at 50% by 397.
proc apply_top_routing_rules {} {
  apply_routing_rules
  set_global_routing_layer_adjustment Metal2 0.5
}

# The trunk of the top also takes the wires into the partitions' clock pins,
# which the partition's tree continues, so that they keep to Metal4 and
# Metal5 as the rest of the trunk does.
proc top_trunk_nets {} {
  set nets [clock_trunk_nets]
  foreach inst [insts_of_master quadrant] {
    lappend nets [[$inst findITerm pix_clk] getNet]
  }
  return $nets
}

# Clock arrival at the top's flops, clock gates, memories and the partitions'
# clock pins. A partition's own flops follow their pin by the insertion of its
# tree, which the routed view gives as max_clock_tree_path.
proc report_top_clock_arrivals {} {
  global clock_gate_masters
  foreach clock {pix_clk fab_clk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [[block] findInst [get_full_name [get_property $pin instance]]]
      set master [$inst getMaster]
      if {[$master getName] in $clock_gate_masters} {
        set kind "clock gates"
      } elseif {![$master isBlock]} {
        set kind flops
      } elseif {[$master getName] eq "quadrant"} {
        set kind partitions
      } else {
        set kind memories
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} {
        continue
      }
      dict lappend groups $kind $arrival
    }
    foreach kind {flops "clock gates" memories partitions} {
      if {![dict exists $groups $kind]} {
        continue
      }
      set arrivals [lsort -real [dict get $groups $kind]]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "%s arrival at %s (%d pins): min %.3f mean %.3f max %.3f spread %.3f ns" $clock $kind \
        [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
  }
}

# Earliest and latest arrival of a clock at the top's own flops and memories
proc top_clock_arrival_range {clock} {
  global clock_gate_masters
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master getName] eq "quadrant" || [$master getName] in $clock_gate_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "no arrival of $clock at the top's registers"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# The partition's clock arrivals behind its pin, {flops min max} and
# {macros min max}, from the lines that its final report prints
proc partition_clock_arrivals {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set arrivals {}
  foreach kind {flops macros} {
    if {![regexp "clock arrival at $kind \\(\\d+ pins\\): min (\\S+) mean \\S+ max (\\S+)" $text -> low high]} {
      error "$report gives no clock arrival at $kind"
    }
    dict set arrivals $kind [list $low $high]
  }
  return $arrivals
}

# Flat spread of a clock from the top's sinks and the partitions' pins
proc flat_clock_spread {top_sinks inside pin_arrivals} {
  lassign $top_sinks low high
  foreach pin $pin_arrivals {
    set low [expr {min($low, $pin + [lindex [dict get $inside macros] 0], $pin + [lindex [dict get $inside flops] 0])}]
    set high [expr {max($high, $pin + [lindex [dict get $inside macros] 1], $pin + [lindex [dict get $inside flops] 1])}]
  }
  return [expr {$high - $low}]
}
