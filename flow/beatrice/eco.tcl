# Top ECO on the routed database: port buffers and slew
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/common/edits.tcl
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

# Nets before the edits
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
# buffer) gets one beside its pin. So does an input whose nearest load stands
# more than port_buffer_reach from its pin: the partition chains' scan inputs
# otherwise drive 92 to 274 fF of bare wire to a buffer 916 to 1566 um away,
# which the top's timing model lumps into the port's pin capacitance.
set port_buffer_reach 200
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
  set pin [$bterm getBBox]
  set die [[block] getDieArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + [um 8]), [$die xMax] - [um 8])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + [um 8]), [$die yMax] - [um 8])}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || (!$direct && $nearest <= [um $port_buffer_reach])} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [to_um $x] [to_um $y]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# Partition output buffers
set partition_buffers 0
if {$partition_buffer_reach > 0} {
  foreach inst [insts_of_master quadrant] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set loads {}
      set nearest ""
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest <= [um $partition_buffer_reach]} {
        continue
      }
      # just outside the partition's edge at the pin
      set step [um 4]
      set edges [list [expr {abs($x - [$box xMax])}] [expr {abs($x - [$box xMin])}] \
                      [expr {abs($y - [$box yMax])}] [expr {abs($y - [$box yMin])}]]
      set side [lindex [lsort -integer -indices $edges] 0]
      switch $side {
        0 { set x [expr {[$box xMax] + $step}] }
        1 { set x [expr {[$box xMin] - $step}] }
        2 { set y [expr {[$box yMax] + $step}] }
        3 { set y [expr {[$box yMin] - $step}] }
      }
      set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [to_um $x] [to_um $y]] \
        -buffer_name ${name}_out_buffer -net_name ${name}_out_buffered
      incr partition_buffers
    }
  }
}
puts "partition output buffers added: $partition_buffers"

# Buffers near their load limit
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# that the routed wires show here. A buffer's limit is 0.3 pF a unit of drive,
# and on revision 2.0's top a sg13g2_buf_1 of the repair drove 1,312 um,
# 0.299 pF here and 0.334 pF at sign-off. A buffer whose load at sign-off would
# pass 90% of its limit takes the smallest size that keeps under it.
set corner_slow [sta::find_corner slow]
set load_resized 0
foreach inst [[block] getInsts] {
  if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive]
      || [[$inst findITerm X] getNet] eq "NULL"} {
    continue
  }
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  set load [expr {1.12 * [sta::Net_capacitance $net $corner_slow max] * 1e12}]
  if {$load <= 0.9 * 0.3 * $drive} {
    continue
  }
  foreach size {2 4 8 16} {
    if {$size > $drive && $load <= 0.9 * 0.3 * $size} {
      replace_cell [$inst getName] sg13g2_buf_$size
      incr load_resized
      break
    }
  }
}
puts "buffers near their load limit made larger: $load_resized"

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

# Antennas after the last route
# The trunk rounds above route trunk nets on Metal4 and Metal5 alone, after
# the check that used to stand before them. Sign-off then found
# clknet_4_0__f__01093_ at a Metal4 ratio of 229.69 over 200, so the check and
# repair now come last. The router leaves a dont_touch net's antenna as it
# is, and a bridge from repair_antennas on a trunk net was moved below Metal4
# by the next route and undone by the trunk round after it, three times over.
# A pin of a dont_touch net that breaks the rule therefore gets a diode of its
# own beside its cell, and the net is routed alone again on Metal4 and Metal5,
# reaching the diode by a stack of vias. Other nets go to repair_antennas.

# Pins over the ratio in a report of check_antennas, as {net inst pin}
proc antenna_pins {report} {
  set found {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [info exists pin]} {
      set item [list $net $inst $pin]
      if {$item ni $found} {
        lappend found $item
      }
    }
  }
  close $file
  return $found
}

# A diode helps a gate on Metal4 only when it joins the gate's Metal4 below
# Metal5. On the release build the first diode stood two sites beside the
# leaf buffer, and the router reached it over Metal5, so the ratio stayed at
# 230. Each diode therefore goes in a row near its gate, with its pin under
# the Metal4 track that the gate's stack of vias rises on, up to eight rows
# towards the net's driver, so that the trunk's Metal4 passes straight over
# it on its way to the gate. Where no such site is free, the diode is
# it. Where every such site is taken, the diode takes the nearest one whose
# cells can move: cells that are placed and not fixed.
# Legalization moves them aside and their nets are routed again. On the
# build of e19fe99 the leaf buffer clkbuf_4_8__f__01094_ stood in the full
# rows under the north edge of the corridor, with no free site under its
# track in ten rows, and the diode legalized beside it was reached over
# Metal5 three times over (ratio 289 over 200).

# Row segments by their lower edge, and the cells in them with padding, as
# {x0 x1} in database units
proc row_segments {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  return $rows
}
proc occupied_by_row {} {
  global padding_sites site_width
  set padded [padded_masters]
  set pad [um [expr {$padding_sites * $site_width}]]
  set taken {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[$master getName] in $padded ? $pad : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $grow}] [expr {[$box xMax] + $grow}] $inst]
  }
  return $taken
}

# A cell that the diode may push aside: placed and not fixed before the
# diodes came (held while they go in), on no special signal net, which the
# router would leave as it is. A flop may move:
# its leaf clock net is then routed alone again, as the diode's own net is.
proc movable_cell {inst} {
  if {![dict exists $::diode_held $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net isSpecial]} {
      return 0
    }
  }
  return 1
}

# Site of a diode in a row next to the gate whose pin lies under the gate's
# Metal4 track, as {x y orient cells to move}, or empty. Free sites come
# first, then sites whose cells can all move.
proc aligned_diode_site {iterm master rows taken} {
  global row_height
  set pin [$iterm getBBox]
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer Metal4]]
  lassign [$grid getGridPatternX 0] origin count pitch
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set track [expr {$origin + round(double($centre - $origin) / $pitch) * $pitch}]
  set pin_x0 {}
  set pin_x1 {}
  foreach mpin [[$master findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_x0 [$box xMin]
      lappend pin_x1 [$box xMax]
    }
  }
  set low [expr {$track - [tcl::mathfunc::max {*}$pin_x1] + [um 0.1]}]
  set high [expr {$track - [tcl::mathfunc::min {*}$pin_x0] - [um 0.1]}]
  set gate_y [[[$iterm getInst] getBBox] yMin]
  set driver [[$iterm getNet] getFirstOutput]
  set side [expr {$driver ne "NULL" && [[$driver getBBox] yMin] > $gate_y ? 1 : -1}]
  set order {}
  for {set step 1} {$step <= 8} {incr step} {
    lappend order [expr {$side * $step}]
  }
  lappend order [expr {-$side}] [expr {-2 * $side}]
  foreach pass {free movable} {
  foreach step $order {
    set y [expr {$gate_y + $step * [um $row_height]}]
    if {![dict exists $rows $y]} {
      continue
    }
    foreach segment [dict get $rows $y] {
      lassign $segment x0 x1 row
      set site [[$row getSite] getWidth]
      set x [expr {$x0 + (($low - $x0 + $site - 1) / $site) * $site}]
      if {$x > $high || $x < $x0 || $x + [$master getWidth] > $x1} {
        continue
      }
      set free 1
      set movers {}
      if {[dict exists $taken $y]} {
        foreach cell [dict get $taken $y] {
          lassign $cell c0 c1 inst
          if {$c0 < $x + [$master getWidth] && $c1 > $x} {
            if {$pass eq "free" || ![movable_cell $inst]} {
              set free 0
              break
            }
            lappend movers $inst
          }
        }
      }
      if {$free} {
        return [list $x $y [$row getOrient] $movers]
      }
    }
  }
  }
  return {}
}

# Diodes for the given pins, with every other cell held in place
proc add_pin_diodes {pins} {
  global antenna_diode fill_cells row_height
  set master [[ord::get_db] findMaster $antenna_diode]
  remove_fillers
  set held {}
  set ::diode_held [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      dict set ::diode_held $inst 1
    }
  }
  set rows [row_segments]
  set nets {}
  set loose {}
  set moved [dict create]
  foreach item $pins {
    lassign $item name inst_name pin
    set net [[block] findNet $name]
    set inst [[block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set tag [regsub -all {[^A-Za-z0-9]+} ${inst_name}_$pin _]
    set diode [odb::dbInst_create [block] $master "eco_diode_[incr ::eco_diodes]_$tag"]
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held_net
    set site [aligned_diode_site $iterm $master $rows [occupied_by_row]]
    if {[llength $site]} {
      lassign $site x y orient movers
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      # The cells in its way and the movable cells round it, 60 um to each
      # side and four rows up and down, are freed, so that legalization
      # shifts them a little rather than one of them far (one flop went
      # 430 um when only the cells in the way were freed, 412 um with 20 um
      # and two rows)
      set window [list [expr {$x - [um 60]}] [expr {$y - 4 * [um $row_height]}] \
                    [expr {$x + [um 60]}] [expr {$y + 5 * [um $row_height]}]]
      foreach {rx0 ry0 rx1 ry1} $window {}
      set freed 0
      foreach {row_y cells} [occupied_by_row] {
        if {$row_y < $ry0 || $row_y >= $ry1} {
          continue
        }
        foreach cell $cells {
          lassign $cell c0 c1 other
          if {$c1 > $rx0 && $c0 < $rx1 && ($other in $movers || [movable_cell $other])} {
            $other setPlacementStatus PLACED
            dict set moved $other [$other getLocation]
            incr freed
          }
        }
      }
      puts "diode for $inst_name/$pin at ([to_um $x], [to_um $y]) under its Metal4 track, cells in the way: [llength $movers], freed round it: $freed"
    } else {
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      lappend loose $net
      puts "diode for $inst_name/$pin legalized beside the cell, no site under its Metal4 track"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  detailed_placement
  if {[llength $loose]} {
    open_trunk_pins $loose
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  filler_placement $fill_cells
  check_placement
  # The diodes' supply pins join the grid's nets (sign-off's grid check found
  # them on no net when this was missing)
  global_connect
  # The nets of the cells that moved are routed again with the diodes' nets
  set shifted 0
  foreach {mover before} $moved {
    if {[$mover getLocation] eq $before} {
      continue
    }
    incr shifted
    foreach iterm [$mover getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  puts "cells shifted for the diodes: $shifted"
  return $nets
}

set eco_diodes 0
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt]
  puts "antenna round $round of the ECO: $antennas nets over the antenna ratio"
  if {$antennas == 0} {
    break
  }
  set held_pins {}
  set others 0
  foreach item [antenna_pins $::env(OUT_DIR)/eco_antennas.rpt] {
    if {[[[block] findNet [lindex $item 0]] isDoNotTouch]} {
      lappend held_pins $item
    } else {
      incr others
    }
  }
  puts "pins over the ratio on dont_touch nets: [llength $held_pins], other nets: $others"
  if {$others} {
    repair_antennas $antenna_diode
    check_placement
  }
  if {[llength $held_pins]} {
    set diode_nets [add_pin_diodes $held_pins]
    set diode_trunk {}
    foreach net $diode_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$net in $trunk_nets} {
        lappend diode_trunk $net
      }
    }
    if {[llength $diode_trunk]} {
      route_trunk_alone $diode_trunk $::env(OUT_DIR)/eco_trunk_again_drc.rpt
    }
  }
  detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt
  set moved_trunk [lsort -unique [lmap wire [trunk_low_wires $trunk_nets 1.0] {lindex $wire 0}]]
  for {set again 1} {[llength $moved_trunk] && $again <= 3} {incr again} {
    route_trunk_alone $moved_trunk $::env(OUT_DIR)/eco_trunk_again_drc.rpt
    detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt
    set moved_trunk [lsort -unique [lmap wire [trunk_low_wires $trunk_nets 1.0] {lindex $wire 0}]]
  }
  puts "trunk nets below Metal4 after antenna round $round: [llength $moved_trunk]"
}
if {$antennas > 0} {
  set antennas [check_antennas -report_file $::env(OUT_DIR)/eco_antennas.rpt]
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
