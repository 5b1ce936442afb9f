# Revision 1.1 on the routed top of release 1.0: the patch of eco/cone_patch.py, placed and routed
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/common/edits.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

set ::clock_tree_built 1
set corners {slow fast}
open_top_stage $::env(START_DB) $corners
set_propagated_clock [all_clocks]
apply_placement_rules
apply_top_routing_rules
set out $::env(OUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# Timing before the edit
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
tee -file $out/eco_start_report.txt {puts "Release 1.0, as routed"}
tee -append -file $out/eco_start_report.txt [list report_corner_slacks $corners]

# Nets before the edit
set before [net_shapes]
set start_cells {}
set start_names {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  lappend start_names [$inst getName]
}

source $::env(PATCH)
set scan_masters {}
foreach register [dict get $patch registers] {
  regsub {^sg13g2_d} [dict get $register master] sg13g2_sd master
  lappend scan_masters $master
}

remove_fillers
global_route -start_incremental

# Netlist edit
foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}
proc patch_net {reference} {
  if {[dict exists $reference routed]} {
    set net [[block] findNet [dict get $reference routed]]
  } elseif {[dict exists $reference new]} {
    set net [[block] findNet [dict get $reference new]]
  } else {
    error "constant input in the patch: $reference"
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}
proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [patch_net $reference]
}

set added {}
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict for {pin reference} [dict get $cell pins] {
    connect_pin $inst $pin $reference
  }
  lappend added $inst
}

# The new register is a scan flop on the clock, reset and scan enable of a routed register of its
# group, and follows that register in its chain. Where that register's clock leaf already drives the
# Liberty's fan-out limit of 8, as every status register's did on the mended 1.0 top (sign-off read
# 9), the new flop takes the clock of the nearest flop of the same tree whose leaf has room, and
# follows that flop in its chain, so that the chain's link after it keeps its clocks. With only the
# clock taken from such a leaf, that link missed hold by 25 ps at the fast corner.
proc sinks_of {net} {
  return [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
proc chain_neighbour {block like name} {
  set clock [[$like findITerm CLK] getNet]
  if {[sinks_of $clock] < 8} {
    return $like
  }
  if {![regsub {^clkbuf_leaf_\d+_} [leaf_driver $clock] "" tree]} {
    error "the clock of [$like getName] comes from no leaf of the tree"
  }
  lassign [$like getLocation] like_x like_y
  set best ""
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {![regexp "^clkbuf_leaf_\\d+_$tree\$" [leaf_driver $net]] || [sinks_of $net] >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $like_x) + abs($y - $like_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no leaf of $tree has room for $name"
  }
  puts "$name follows [[lindex $best 1] getName], on a clock leaf with room"
  return [lindex $best 1]
}

set new_flops {}
foreach register [dict get $patch registers] {
  set like [$block findInst [dict get $register like]]
  set neighbour [chain_neighbour $block $like [dict get $register name]]
  regsub {^sg13g2_d} [dict get $register master] sg13g2_sd master
  set inst [odb::dbInst_create $block [$db findMaster $master] [dict get $register name]]
  connect_pin $inst D [dict get $register pins D]
  connect_pin $inst Q [dict get $register pins Q]
  set clock [[$neighbour findITerm CLK] getNet]
  set held [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$inst findITerm CLK] connect $clock
  $clock setDoNotTouch $held
  foreach pin {RESET_B SCE} {
    [$inst findITerm $pin] connect [[$like findITerm $pin] getNet]
  }
  set like_q [[$neighbour findITerm Q] getNet]
  set next {}
  foreach iterm [$like_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "[$neighbour getName] drives no scan input"
  }
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $like_q
  lappend new_flops [list [$inst getName] [$neighbour getName] [[$next getInst] getName]]
  lappend added $inst
}

foreach item [concat [dict get $patch reconnect] [dict get $patch rewire]] {
  connect_pin [$block findInst [dict get $item inst]] [dict get $item pin] [dict get $item net]
}

# Dead cells lose their connections here, and stand until the new cells have their places
set dead {}
set freed_nets {}
foreach name [dict get $patch remove] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend freed_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend dead $inst
}
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Places
# Each new cell starts at the mean place of the pins on its nets. Pins of new cells count from the
# second round on, so cells that only meet other new cells follow them.
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set places {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {$other_inst in $added} {
          if {![dict exists $places [$other_inst getName]]} {
            continue
          }
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          lassign [pin_place $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
# A dead cell of the same kind within reuse_reach of a new cell's place takes that cell's
# connections, and the new cell goes. Such a cell keeps its place, so neither it nor the fill
# around it changes.
set reuse_reach [um $::env(REUSE_REACH)]
set reused 0
set kept {}
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set best ""
  set best_distance $reuse_reach
  if {[$master getName] ni $scan_masters} {
    foreach candidate $dead {
      if {[$candidate getMaster] ne $master} {
        continue
      }
      set box [$candidate getBBox]
      set distance [expr {abs([$box xMin] + [$box getDX] / 2 - $x) + abs([$box yMin] + [$box getDY] / 2 - $y)}]
      if {$distance <= $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept $inst
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      [$best findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set index [lsearch -exact $dead $best]
  set dead [lreplace $dead $index $index]
  foreach item $new_flops {
    if {[lindex $item 0] eq [$inst getName]} {
      error "a new register cannot take the place of a dead cell"
    }
  }
  odb::dbInst_destroy $inst
  incr reused
}
set added $kept
foreach inst $dead {
  odb::dbInst_destroy $inst
}
puts "patch: $reused dead cells reused in place, [llength $added] cells added, [llength $dead] removed"

# Legal sites for the new cells alone: every start cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Sizes of the new cells
# The new cells come at the end of the solver's long update path. Repair sizes them alone: every
# start cell is dont_touch, and the repair inserts no buffer. The sized cells are legalized again.
estimate_parasitics -placement
set held {}
foreach item $locked {
  set inst [lindex $item 0]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 0.1
foreach inst $held {
  $inst setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement

foreach item $locked {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement
set moves {}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    continue
  }
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  lappend moves [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
}
set moves [lsort -integer $moves]
puts [format "new cells legalized: median %.1f um, largest %.1f um from their starting places" \
  [to_um [lindex $moves [expr {[llength $moves] / 2}]]] [to_um [lindex $moves end]]]

# Chains: the new flop follows its register
set chains_in [open $::env(START_CHAINS)]
set lines [split [string trimright [read $chains_in] "\n"] "\n"]
close $chains_in
foreach item $new_flops {
  lassign [lmap name $item {$block findInst $name}] inst like next
  set like_line "  [$like getName]"
  set index [lsearch -exact $lines $like_line]
  if {$index < 0} {
    error "[$like getName] is in no chain"
  }
  set lines [linsert $lines [expr {$index + 1}] "  [$inst getName]"]
  for {set header $index} {![string match "chain *" [lindex $lines $header]]} {incr header -1} {}
  regexp {^(chain .* length )(\d+)$} [lindex $lines $header] -> head length
  lset lines $header "$head[expr {$length + 1}]"
  puts "[$inst getName] follows [$like getName] in [lrange [lindex $lines $header] 0 1], before [$next getName]"
}
set chains_out [open $out/scan_chains.txt w]
foreach line $lines {
  puts $chains_out $line
}
close $chains_out

# Wires of every net whose pins changed are routed again
set after [net_shapes]
set trunk_nets [top_trunk_nets]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {$net in $trunk_nets} {
      error "the patch changed the clock trunk net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental
filler_placement $fill_cells
check_placement
global_connect
detailed_route -output_drc $out/eco_drc.rpt

# Slew and load of the new nets, on the routed wires
# A new cell can drive a long wire where its loads stand far apart, as the decode of ID's bit 0
# between the bus pins and the slave. Repair buffers or sizes such nets, with every start cell held
# as it is, and the changes are placed and routed.
extract_parasitics -for_timing
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
foreach inst $held {
  $inst setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]] || [dict get $before_repair [$inst getName]] ne [[$inst getMaster] getName]} {
    incr repaired
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "cells added or sized by the repair of slew and load: $repaired"
if {$repaired} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt
} else {
  global_route -end_incremental
}

# Antennas on the new wires
set antennas [check_antennas -report_file $out/eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode
  check_placement
  global_connect
  detailed_route -output_drc $out/eco_drc.rpt
  set antennas [check_antennas -report_file $out/eco_antennas.rpt]
}
puts "eco: $antennas nets over the antenna ratio"

# Record of the edit
set record [open $out/eco_changes.txt w]
set end_cells {}
foreach inst [$block getInsts] {
  dict set end_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set counts {added 0 removed 0 moved 0 resized 0 fill_added 0 fill_removed 0 fill_changed 0}
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    set kind [expr {[lindex $cell 0] in $fill_cells ? "fill_added" : "added"}]
    dict incr counts $kind
    puts $record "$kind $name [lindex $cell 0]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0] && [lindex $cell 0] in $fill_cells} {
    dict incr counts fill_changed
    puts $record "fill_changed $name [lindex [dict get $start_cells $name] 0] [lindex $cell 0]"
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
    dict incr counts resized
    puts $record "resized $name [lindex [dict get $start_cells $name] 0] [lindex $cell 0]"
  } elseif {[lrange [dict get $start_cells $name] 1 2] ne [lrange $cell 1 2]} {
    dict incr counts moved
    puts $record "moved $name"
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    set kind [expr {[lindex $cell 0] in $fill_cells ? "fill_removed" : "removed"}]
    dict incr counts $kind
    puts $record "$kind $name [lindex $cell 0]"
  }
}
foreach name $rerouted {
  puts $record "rerouted $name"
}
close $record
puts "cells: $counts, nets routed again: [llength $rerouted]"

# The sign-off's list of what the patch may change in the start's placement and clock tree: the dead
# cells that it sweeps and the new flop's clock pin. Fill is no cell of the placement there.
set excepted {}
dict for {name cell} $start_cells {
  if {[lindex $cell 0] in $fill_cells} {
    continue
  }
  if {![dict exists $end_cells $name] || [lindex [dict get $end_cells $name] 0] ne [lindex $cell 0]} {
    lappend excepted $name
  }
}
foreach item $new_flops {
  lappend excepted [lindex $item 0]
}
set frozen [open $out/beatrice_eco.frozen.toml w]
puts $frozen "# Written by eco/eco.tcl: the start cells that the patch of revision 1.1 removes, and its new"
puts $frozen "# flop, a new sink of the clock tree"
puts $frozen {[frozen]}
puts $frozen "reason = \"revision 1.1 sweeps the cells that its patch leaves dead, and the new flop of STATUS bit 8 joins the pixel clock tree\""
puts $frozen "except = \["
foreach name [lsort $excepted] {
  puts $frozen "  \"[string map {\\ \\\\} $name]\","
}
puts $frozen "\]"
close $frozen

write_db $out/eco.odb

# Timing after the edit
extract_parasitics -for_timing
set report $out/eco_report.txt
tee -file $report {puts "Revision 1.1, after the ECO"}
tee -append -file $report {report_design_area}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report [list puts "cells: $counts, nets routed again: [llength $rerouted]"]
