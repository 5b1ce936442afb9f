# Top ECO on the routed database: port buffers and slew
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

set ::clock_tree_built 1
set corners {slow fast}
open_top_stage $::env(OUT_DIR)/route.odb $corners
set_propagated_clock [all_clocks]
apply_placement_rules
apply_top_routing_rules

# Wires as routed
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing

# Nets before the edits, by their pins and the places of their cells
proc net_shapes {} {
  set shapes {}
  foreach net [[block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes]
set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Port buffers
# The reset synchronizer is fixed beside the pix_rst_n pin after global
# placement, and the port kept no buffer of its own. Every input other than a
# clock that reaches a cell other than a buffer or delay cell (a resized port
# buffer) gets one beside its pin.
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {pix_clk fab_clk}} {
    continue
  }
  set loads {}
  set direct 0
  foreach iterm [$net getITerms] {
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {[$master isCore] && ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]
        && [$master getName] ne $antenna_diode} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set pin [$bterm getBBox]
  set die [[block] getDieArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + [um 8]), [$die xMax] - [um 8])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + [um 8]), [$die yMax] - [um 8])}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [to_um $x] [to_um $y]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# Clock slew at the registers
# Sign-off holds the clock's slew at the registers to 150 ps at the typical
# corner, which is about 225 ps at the slow one. Leaves whose flops the
# placement spread apart reached 273 ps there, so the driver of each leaf
# over 200 ps at the slow corner takes the next larger buffer.
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A larger leaf driver loads the net above it, so its neighbours are checked
# again, for at most four rounds.
set resized {}
for {set round 1} {$round <= 4} {incr round} {
  set leaf_drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > 0.2} {
      set inst [[block] findInst [get_full_name [get_property $pin instance]]]
      set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set leaf_drivers [[$driver getInst] getName] 1
      }
    }
  }
  if {![dict size $leaf_drivers]} {
    break
  }
  # The buffer above a leaf then drives a larger load, and takes one size more
  # too, once.
  foreach name [dict keys $leaf_drivers] {
    set above [[[[block] findInst $name] findITerm A] getNet]
    set parent [$above getFirstOutput]
    if {$parent ne "NULL" && ![dict exists $resized [[$parent getInst] getName]]} {
      dict set leaf_drivers [[$parent getInst] getName] 1
    }
  }
  foreach name [dict keys $leaf_drivers] {
    set inst [[block] findInst $name]
    set size [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $leaf_sizes] - 1} {
      replace_cell $name [lindex $leaf_sizes [expr {$size + 1}]]
      dict set resized $name 1
    }
  }
  extract_parasitics -for_timing
}
puts "clock leaf drivers made larger: [dict size $resized], leaves still over 200 ps: [dict size $leaf_drivers]"

# Slew below the tie cells
# Synthesis gives one tie cell to many flops' unused set and reset pins, and
# the repair spread each such net over the die with chains of buffers. Timing
# treats these nets as constants and shows no slew on them, but sign-off
# reads 2.5 ns at the end of 1.6 mm (0.35 pF) driven by sg13g2_buf_1. Each
# buffer below a tie cell is sized for the routed length of its net, at most
# 750 um (about 0.15 pF) a unit of drive, which keeps the slow corner's slew
# near 1 ns.
proc routed_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [to_um [$wire getLength]]}]
}
set tie_buffers {}
set nets {}
foreach inst [[block] getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName]]
        && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend tie_buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
set upsized 0
foreach inst $tie_buffers {
  set units [expr {int(ceil([routed_length [[$inst findITerm X] getNet]] / 750.0))}]
  regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
  if {$units > $drive} {
    set size [expr {$units <= 2 ? 2 : ($units <= 4 ? 4 : ($units <= 8 ? 8 : 16))}]
    replace_cell [$inst getName] sg13g2_buf_$size
    incr upsized
  }
}
puts "buffers below tie cells: [llength $tie_buffers], made larger: $upsized"

# Only new and resized cells move, so that no flop is pushed away from its
# clock leaf
set locked {}
set freed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set same [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
  if {$same && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {!$same && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
}
detailed_placement

# Resized trunk cells clear of the grid's Metal4
# A larger buffer has its pins elsewhere, and one under a Metal4 strap would
# leave the trunk route below no straight way up, so such a cell moves along
# its row as in the trunk stage.
set trunk_nets [top_trunk_nets]
set resized_trunk {}
foreach inst $freed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $trunk_nets && $net ni $resized_trunk} {
      lappend resized_trunk $net
    }
  }
}
if {[open_trunk_pins $resized_trunk]} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
check_placement

# Wires of every net whose pins changed or whose cells moved are routed again
set after [net_shapes]
set changed_trunk {}
set rerouted 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    odb::dbWire_destroy [$net getWire]
    if {$net in $trunk_nets} {
      lappend changed_trunk $net
    }
    incr rerouted
  }
}

# Room at the trunk pins
# The trunk route below keeps to Metal4 and Metal5 and climbs from each pin
# in a stack of vias, which the wires of other nets over the pin shut in
# (DRT-0073 at the input of clkbuf_13_6__f_pix_clk). Every other net with
# wire below Metal4 within 2 um of a pin of a changed trunk net is routed
# again, after the trunk as in the flow.
set reach [um 2]
set pin_boxes {}
foreach net $changed_trunk {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set lower_layers {Metal1 Metal2 Metal3}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set cleared 0
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || $net in $trunk_nets} {
    continue
  }
  set near 0
  $iterator begin $wire
  while {!$near && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $lower_layers} {
      continue
    }
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy $wire
    incr cleared
    incr rerouted
  }
}
puts "nets routed again: $rerouted, of them on the clock trunk: [llength $changed_trunk], cleared from trunk pins: $cleared"
global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect

# Changed trunk nets alone
# Routed together with the other changed nets, the inputs of the resized
# clock buffers took 70 um of Metal2 and Metal3 in the west strip. As in the
# trunk stage, every other net is marked special while they are routed on
# Metal4 and Metal5, and the trunk's own rounds mend what is left low.
proc route_trunk_alone {nets report} {
  global clock_trunk_layers
  file delete $report
  set held {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $nets} {
      continue
    }
    $net setSpecial
    lappend held $net
  }
  set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
  detailed_route -no_timing -droute_end_iter 16 -output_drc $report
  finish_trunk $nets $report 3
  foreach net $held {
    $net clearSpecial
  }
  apply_top_routing_rules
}
route_trunk_alone $changed_trunk $::env(OUT_DIR)/eco_trunk_drc.rpt

# The rest around the trunk
# The trunk stays an ordinary net for this route. Marked special, it lost its
# non-default spacing, and new wires ran at the least spacing beside
# clknet_0_pix_clk, whose wire capacitance went from 0.103 to 0.172 pF, so
# the tree reached every register 80 ps later. A trunk wire that the router
# moves below Metal4 instead is routed alone once more.
detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt
set antennas [check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode
  check_placement
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt
  set antennas [check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt]
}

# A trunk net that this route moved below Metal4 is routed alone again. That
# route holds every other net in place and blocks Metal2 and Metal3 over the
# trunk's hops for a while, so it can leave other nets in shorts against
# those blocks or against the trunk; a route of the whole design then mends
# them around the trunk, and its report is the stage's. Appended instead, the
# trunk route's report counted shorts against blocks that no longer stood.
set moved_trunk [lsort -unique [lmap wire [trunk_low_wires $trunk_nets 1.0] {lindex $wire 0}]]
puts "trunk nets moved below Metal4 by the route of the rest: [llength $moved_trunk]"
for {set round 1} {[llength $moved_trunk] && $round <= 3} {incr round} {
  route_trunk_alone $moved_trunk $::env(OUT_DIR)/eco_trunk_again_drc.rpt
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt
  set moved_trunk [lsort -unique [lmap wire [trunk_low_wires $trunk_nets 1.0] {lindex $wire 0}]]
  puts "trunk round $round of the ECO: [llength $moved_trunk] trunk nets below Metal4 after the mending route"
}
puts "eco: $antennas nets over the antenna ratio"
write_db $::env(OUT_DIR)/eco.odb

# Reports on extracted wires
extract_parasitics -for_timing
set report $::env(OUT_DIR)/eco_report.txt
tee -file $report {report_design_area}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_top_clock_arrivals}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
