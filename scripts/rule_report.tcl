# Manufacturability rules on a routed level: trunk layers, reserved Metal5 tracks, padding
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl

set design $::env(DESIGN)
set db_file $::env(DB)
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file dirname $db_file]/rule_report.rpt"}]

set failures 0
set details {}

proc note {text} {
  global details
  lappend details $text
}

proc result {item count text} {
  global failures design
  set key "rules-$design-$item"
  if {$count eq ""} {
    set line "FAIL  $key: cannot run, $text"
  } else {
    set line "[expr {$count == 0 ? "pass" : "FAIL"}]  $key: $count $text"
  }
  if {$count eq "" || $count > 0} {
    incr failures
  }
  puts $line
  note "\n$line"
}

proc finish {} {
  global failures design report_file details
  set verdict [expr {$failures ? "FAIL ($failures)" : "PASS"}]
  set channel [open $report_file w]
  puts $channel [join $details "\n"]
  puts $channel "\nrule_report $design: $verdict"
  close $channel
  puts "rule_report $design: $verdict, details in $report_file"
  exit [expr {$failures ? 1 : 0}]
}

proc box_text {x0 y0 x1 y1} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

if {![file readable $db_file]} {
  puts "FAIL  rules-$design: cannot read $db_file"
  exit 1
}
read_db $db_file
set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
note "Rule report of $design on $db_file"

# Via shapes on one layer, placed at x y
proc via_boxes {via layer x y} {
  set boxes {}
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $boxes
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Routed shapes of a net as {kind object x0 y0 x1 y1 extra}. The object is the
# layer of a wire or patch and the via of a via. Extra is a wire's length and a
# via's origin.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        lappend shapes [list via [shape_via $shape] {*}$box [$shape getViaXY]]
      } elseif {[$iterator isPatch]} {
        lappend shapes [list patch [$shape getTechLayer] {*}$box 0]
      } else {
        lappend shapes [list wire [$shape getTechLayer] {*}$box [$shape getLength]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        lappend shapes [list via [via_of $sbox] {*}$box [$sbox getViaXY]]
      } else {
        set length [expr {max([$sbox getDX], [$sbox getDY]) - min([$sbox getDX], [$sbox getDY])}]
        lappend shapes [list wire [$sbox getTechLayer] {*}$box $length]
      }
    }
  }
  return $shapes
}

# Clock trunks
# A clock port is an input whose net reaches, through buffers and inverters,
# the clock pin of a register, a clock gate or a macro. The tree is followed
# through buffers, inverters, clock gates and any other cell whose output the
# tree builder marked as clock. Memories end the tree. A partition's clock pin
# does not, because its own trunk starts there, so the net to it is trunk.
set memory_masters [lsort -unique [list $map_macro $dwell_macro $buffer_macro]]

proc single_input {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# How the tree goes on past one input pin: "sink", "through" or "other"
proc clock_load {iterm} {
  global clock_gate_masters memory_masters
  set mterm [$iterm getMTerm]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[$mterm getSigType] ne "CLOCK"} {
      return other
    }
    return [expr {[$master getName] in $memory_masters ? "sink" : "through"}]
  }
  if {[$master getName] in $clock_gate_masters} {
    return [expr {[$mterm getSigType] eq "CLOCK" ? "sink" : "other"}]
  }
  if {[$master isSequential]} {
    return [expr {[$mterm getSigType] eq "CLOCK" ? "sink" : "other"}]
  }
  if {[single_input $master]} {
    return through
  }
  foreach output [[$iterm getInst] getITerms] {
    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
        && [[$output getNet] getSigType] eq "CLOCK"} {
      return through
    }
  }
  return other
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc reaches_clock_pin {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ([$master isSequential] || [$master isBlock])} {
        return 1
      }
      if {![$master isSequential] && ![$master isBlock] && [single_input $master]} {
        lappend queue {*}[output_nets [$iterm getInst]]
      }
    }
  }
  return 0
}

set clock_ports {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}
      && [reaches_clock_pin $net]} {
    lappend clock_ports $bterm
  }
}

set clock_nets {}
set trunk_nets {}
set leaf_count 0
set queue [lmap bterm $clock_ports {$bterm getNet}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  dict set clock_nets $net 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set load [clock_load $iterm]
    set inst [$iterm getInst]
    if {$load eq "through"} {
      set trunk 1
      if {![[$inst getMaster] isBlock]} {
        lappend queue {*}[output_nets $inst]
      }
    } elseif {$load eq "sink" && [[$inst getMaster] getName] in $clock_gate_masters} {
      lappend queue {*}[output_nets $inst]
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    incr leaf_count
  }
}

# A shape below the trunk layers is pin access when it lies inside the box of a
# pin of its own net grown by pin_access_reach. One micron takes in the via
# stack on a cell pin and a jog of two tracks to the next free Metal4 track.
set pin_access_reach 1.0
set reach [um $pin_access_reach]
set lowest_trunk_level [[$tech findLayer [lindex [split $clock_trunk_layers -] 0]] getRoutingLevel]
set lower_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level > 0 && $level < $lowest_trunk_level} {
    lappend lower_layers [$layer getName]
  }
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc near_pin {pins x0 y0 x1 y1} {
  global reach
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
      return 1
    }
  }
  return 0
}

set length_total {}
set length_access {}
set length_outside {}
set wires_outside 0
set vias_outside 0
set outside {}
set by_net {}
foreach net $trunk_nets {
  set pins [pin_boxes $net]
  foreach shape [net_shapes $net] {
    lassign $shape kind object x0 y0 x1 y1 extra
    if {$kind eq "via"} {
      set layer [[$object getBottomLayer] getName]
    } else {
      set layer [$object getName]
    }
    set length [expr {$kind eq "via" ? 0 : $extra}]
    dict incr length_total $layer $length
    if {$layer ni $lower_layers} {
      continue
    }
    if {[near_pin $pins $x0 $y0 $x1 $y1]} {
      dict incr length_access $layer $length
      continue
    }
    dict incr length_outside $layer $length
    if {$kind eq "wire"} {
      incr wires_outside
      lappend outside [list [$net getName] $layer $x0 $y0 $x1 $y1 $length]
      dict incr by_net [$net getName] $length
    } else {
      incr vias_outside
    }
  }
}

note "\nClock trunks\n"
note "Clock ports: [lmap bterm $clock_ports {$bterm getName}]"
note "Clock nets: [dict size $clock_nets], of which [llength $trunk_nets] trunk and $leaf_count leaf"
note "Pin access: shapes on $lower_layers within $pin_access_reach um of a pin of their net\n"
note [format "%-8s %14s %14s %14s" Layer "Trunk (um)" "Pin access" "Outside"]
foreach layer [lsort [dict keys $length_total]] {
  set total [to_um [dict get $length_total $layer]]
  if {$layer in $lower_layers} {
    set access [to_um [expr {[dict exists $length_access $layer] ? [dict get $length_access $layer] : 0}]]
    set away [to_um [expr {[dict exists $length_outside $layer] ? [dict get $length_outside $layer] : 0}]]
    note [format "%-8s %14.1f %14.1f %14.1f" $layer $total $access $away]
  } else {
    note [format "%-8s %14.1f %14s %14s" $layer $total - -]
  }
}
note "\nOutside pin access: $wires_outside wire segments and $vias_outside vias or patches"
if {[dict size $by_net]} {
  note "\nNets with the most wire outside pin access (um):"
  foreach {name length} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_net] 0 19] {
    note [format "  %10.1f  %s" [to_um $length] $name]
  }
  note "\nLongest segments outside pin access:"
  foreach item [lrange [lsort -index 6 -integer -decreasing $outside] 0 19] {
    lassign $item name layer x0 y0 x1 y1 length
    note [format "  %-7s %9.2f um  %s  %s" $layer [to_um $length] [box_text $x0 $y0 $x1 $y1] $name]
  }
}

set trunk_wire 0
foreach length [dict values $length_total] {
  incr trunk_wire $length
}
set lower_text [join [lmap layer $lower_layers {
  format "%s %.1f um" $layer [to_um [expr {[dict exists $length_outside $layer] ? [dict get $length_outside $layer] : 0}]]
}] ", "]
if {![llength $clock_ports]} {
  result trunk "" "no clock port found"
} elseif {![llength $trunk_nets]} {
  result trunk "" "no clock trunk net found below [lmap bterm $clock_ports {$bterm getName}]"
} elseif {$trunk_wire == 0} {
  result trunk "" "no wire on any of [llength $trunk_nets] trunk nets, so the level is not routed"
} else {
  result trunk [expr {$wires_outside + $vias_outside}] \
    "shapes of [llength $trunk_nets] trunk nets below [lindex [split $clock_trunk_layers -] 0] outside pin access ($lower_text)"
}

# Reserved Metal5 tracks
# The reserved tracks are the database's own Metal5 tracks that lie
# reserved_phase pitches above the die's south edge, modulo reserved_period,
# which is how the flow places its keep-outs.
note "\nReserved Metal5 tracks\n"
set metal5 [$tech findLayer Metal5]
set grid [[block] findTrackGrid $metal5]
set reserved {}
set grid_text "no Metal5 track grid"
if {$grid ne "NULL" && [$grid getNumGridPatternsY] > 0} {
  set pitch [um $metal5_pitch]
  set grid_text {}
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] origin count step
    lappend grid_text [format "from %.2f um, %d tracks at %.2f um" [to_um $origin] $count [to_um $step]]
  }
  set grid_text [join $grid_text "; "]
  foreach y [$grid getGridY] {
    set offset [expr {$y - [$die yMin]}]
    if {$offset % $pitch == 0 && ($offset / $pitch) % $reserved_period == $reserved_phase} {
      lappend reserved $y
    }
  }
}
note "Metal5 track grid: $grid_text"
set period [um [expr {$metal5_pitch * $reserved_period}]]
set half [expr {[um $reserved_width] / 2}]
set first_reserved [lindex $reserved 0]
set flow_tracks [reserved_track_ys]
if {[llength $reserved]} {
  note [format "Reserved: %d tracks from %.2f to %.2f um, %d placed by the flow's rule" [llength $reserved] \
    [to_um $first_reserved] [to_um [lindex $reserved end]] [llength $flow_tracks]]
}

# Reserved tracks that a box on Metal5 overlaps, by index
proc tracks_hit {x0 y0 x1 y1} {
  global die first_reserved period half reserved
  if {$x1 <= [$die xMin] || $x0 >= [$die xMax]} {
    return 0
  }
  set low [expr {int(floor(double($y0 - $half - $first_reserved) / $period)) + 1}]
  set high [expr {int(ceil(double($y1 + $half - $first_reserved) / $period)) - 1}]
  set low [expr {max($low, 0)}]
  set high [expr {min($high, [llength $reserved] - 1)}]
  return [expr {max(0, $high - $low + 1)}]
}

set checked {}
set on_track {}
set examples {}
proc check_box {kind owner x0 y0 x1 y1} {
  global checked on_track examples
  dict incr checked $kind
  set hits [tracks_hit $x0 $y0 $x1 $y1]
  if {$hits} {
    dict incr on_track $kind
    if {[llength $examples] < 40} {
      lappend examples [format "  %-20s %s over %d reserved tracks  %s" $kind [box_text $x0 $y0 $x1 $y1] $hits $owner]
    }
  }
}

if {[llength $reserved]} {

  # Wires, vias and supply shapes
  foreach net [[block] getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach shape [net_shapes $net] {
      lassign $shape type object x0 y0 x1 y1 extra
      if {$type eq "via"} {
        lassign $extra x y
        foreach box [via_boxes $object $metal5 $x $y] {
          check_box "$kind via" [$net getName] {*}$box
        }
      } elseif {$object eq $metal5} {
        check_box "$kind $type" [$net getName] $x0 $y0 $x1 $y1
      }
    }
  }

  # Pins of the level
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          check_box "port pin" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Pins and obstructions of the instances' abstracts
  set master_boxes {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes $master]} {
      set boxes {}
      set geometry [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend geometry {*}[$mpin getGeometry]
        }
      }
      foreach box $geometry {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          lappend boxes {*}[via_boxes [via_of $box] $metal5 $x $y]
        } elseif {[$box getTechLayer] eq $metal5} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_boxes $master $boxes
    }
    set boxes [dict get $master_boxes $master]
    if {![llength $boxes]} {
      continue
    }
    set transform [$inst getTransform]
    set rect [odb::Rect]
    foreach box $boxes {
      $rect init {*}$box
      $transform apply $rect
      check_box "instance shape" "[$inst getName] ([$master getName])" \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

set on_track_count 0
foreach count [dict values $on_track] {
  incr on_track_count $count
}
note "\nMetal5 shapes checked and found on reserved tracks:"
dict for {kind count} $checked {
  note [format "  %-16s %8d %8d" $kind $count [expr {[dict exists $on_track $kind] ? [dict get $on_track $kind] : 0}]]
}
if {[llength $examples]} {
  note "\nExamples:"
  foreach line $examples {
    note $line
  }
}
if {![llength $reserved]} {
  result reserved "" "no reserved Metal5 track found ($grid_text)"
} elseif {$reserved ne $flow_tracks} {
  result reserved "" [format "the track grid gives %d reserved tracks from %.2f um, the flow's keep-outs %d from %.2f um" \
    [llength $reserved] [to_um $first_reserved] [llength $flow_tracks] [to_um [lindex $flow_tracks 0]]]
} else {
  result reserved $on_track_count \
    [format "Metal5 shapes on %d reserved tracks of %.2f um every %.2f um" [llength $reserved] $reserved_width [to_um $period]]
}

# Padding
# Fill and decap cells carry no signal pins and leave the tracks above Metal1
# free, so they may sit in the padding. Every other standard cell counts.
note "\nPadding\n"
set padded [padded_masters]
set need [expr {$padding_sites * [um $site_width]}]
set rows {}
set fillers {}
set padded_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[signal_pin_count $master] == 0} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  set is_padded [expr {[$master getName] in $padded}]
  incr padded_count $is_padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded $inst]
}

set crowded {}
set fillers_inside {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set row_fillers [expr {[dict exists $fillers $y] ? [lsort -integer -index 0 [dict get $fillers $y]] : {}}]
  set filler_starts [lmap item $row_fillers {lindex $item 0}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 is_padded inst
    if {!$is_padded} {
      continue
    }
    for {set k [lsearch -bisect -integer $filler_starts [expr {$x1 + $need - 1}]]} {$k >= 0} {incr k -1} {
      lassign [lindex $row_fillers $k] filler_x0 filler_x1
      if {$filler_x1 <= $x0 - $need} {
        break
      }
      if {$filler_x1 <= $x0 || $filler_x0 >= $x1} {
        dict set fillers_inside "$y $k" 1
      }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [lindex $cells $j]
      if {[lindex $other 0] - $x1 >= $need} {
        break
      }
      dict set crowded [lsort [list $inst [lindex $other 3]]] [expr {[lindex $other 0] - $x1}]
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $cells $j]
      if {$x0 - [lindex $other 1] >= $need} {
        break
      }
      dict set crowded [lsort [list $inst [lindex $other 3]]] [expr {$x0 - [lindex $other 1]}]
    }
  }
}

note "Padded masters: [llength $padded], placed padded cells: $padded_count"
note [format "Cell pairs closer than %.2f um with a padded cell: %d" [to_um $need] [dict size $crowded]]
note "Fill and decap cells in the padding, which the rule allows: [dict size $fillers_inside]"
if {[dict size $crowded]} {
  note "\nExamples (gap in um, cells):"
  foreach pair [lrange [dict keys $crowded] 0 39] {
    set text [lmap inst $pair {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}]
    set box [[lindex $pair 0] getBBox]
    note [format "  %5.2f  y %.2f  %s" [to_um [dict get $crowded $pair]] [to_um [$box yMin]] [join $text ", "]]
  }
}
if {$padded_count == 0} {
  result padding "" "no placed scan flop, clock gate or cell with $padding_min_signal_pins or more signal pins"
} else {
  result padding [dict size $crowded] \
    [format "cells within %.2f um of one of %d padded cells in the same row" [to_um $need] $padded_count]
}

finish
