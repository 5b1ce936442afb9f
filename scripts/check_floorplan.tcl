# Holds a placed level and the flow settings to the floorplan and scan targets
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl

set design $::env(DESIGN)
if {[string match *.odb $::env(DB)]} {
  read_db $::env(DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
    read_lef $lef
  }
  read_def $::env(DB)
}

set name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $design}]
set failures 0
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    lappend pending [lindex $line 0]
  }
}

proc result {item ok text} {
  global failures pending name
  set key "floorplan-$name-$item"
  if {$ok} {
    puts "pass  $key: $text"
  } elseif {$key in $pending} {
    puts "open  $key: $text (listed in signoff/pending)"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}

set die [[block] getDieArea]
set period [um [expr {$metal5_pitch * $reserved_period}]]

# Flow settings
result settings-tracks [expr {$reserved_period == 4 && abs($metal5_pitch - 0.42) < 1e-6}] \
  "one Metal5 track in $reserved_period reserved at a pitch of $metal5_pitch um"
result settings-padding [expr {$padding_sites == 2 && $padding_min_signal_pins == 5}] \
  "$padding_sites sites each side of scan flops, clock gates and cells with $padding_min_signal_pins or more signal pins"
result settings-layers [expr {$signal_layers eq "Metal2-Metal5" && $clock_trunk_layers eq "Metal4-Metal5"}] \
  "signals on $signal_layers, clock trunks on $clock_trunk_layers"

# Outline on the reserved-track grid
set height [expr {[$die yMax] - [$die yMin]}]
result outline-grid [expr {$height % $period == 0}] \
  [format "die %.2f x %.2f um, height %s a multiple of %.2f um" [to_um [$die dx]] [to_um $height] \
    [expr {$height % $period == 0 ? "is" : "is not"}] [to_um $period]]

# Reserved Metal5 tracks
set wanted [reserved_track_ys]
set covered 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5"} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box dy] <= [um 0.5]
      && ($y - [lindex $wanted 0]) % $period == 0} {
    incr covered
  }
}
result reserved-keepouts [expr {$covered == [llength $wanted]}] \
  "$covered of [llength $wanted] reserved Metal5 tracks blocked over the whole width"

set clearance [expr {[um $reserved_width] / 2 + [um 0.24]}]
set on_track 0
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set pad [via_pad [via_of $box] Metal5]
        if {$pad eq ""} {
          continue
        }
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {$centre_y + [lindex $pad 1]}]
        set high [expr {$centre_y + [lindex $pad 3]}]
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        set low [$box yMin]
        set high [$box yMax]
      } else {
        continue
      }
      set first [lindex $wanted 0]
      set k [expr {int(floor(double($low - $clearance - $first) / $period)) + 1}]
      set track [expr {$first + $k * $period}]
      if {$track - $clearance < $high} {
        incr on_track
      }
    }
  }
}
result reserved-clear [expr {$on_track == 0}] \
  "$on_track supply shapes on Metal5 within spacing of a reserved track"

# Placement
set masters [padded_masters]
set padding_area [expr {2.0 * $padding_sites * [um $site_width] * [um $row_height]}]
set cell_area 0
set padded_area 0
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set padded_area [expr {$padded_area + $area + ([$master getName] in $masters ? $padding_area : 0)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
# Rows under a hard placement blockage are not logic area
set blocked {}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blocked [$blockage getBBox]
  }
}
set row_area 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach other $blocked {
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set row_area [expr {$row_area + $area}]
}
set utilization [expr {100.0 * $padded_area / $row_area}]
result placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"
result utilization [expr {$utilization >= 66.0}] \
  [format "%.1f%% of the rows with padding, %.1f%% without (cells %.0f um2, rows %.0f um2), target 66%% or more" \
    $utilization [expr {100.0 * $cell_area / $row_area}] [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]

# Padding
set site [um $site_width]
set crowded 0
set by_row {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced] || [string match *fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $masters}]]
}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded
    lassign [lindex $cells $i] right_x0 right_x1 right_padded
    set need [expr {($left_padded || $right_padded) ? $padding_sites * $site : 0}]
    if {$right_x0 - $left_x1 < $need} {
      incr crowded
    }
  }
}
result padding [expr {$crowded == 0}] "$crowded neighbours closer than $padding_sites sites to a padded cell"

# Scan chains
# Repairs may put buffers or inverter pairs between one flop and the next.
proc scan_successors {net} {
  global scan_data_pin
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $scan_data_pin && [is_scan_flop $inst]} {
        lappend found [list flop $inst]
      } elseif {[regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
  }
  return $found
}

set chains [expr {$design eq "quadrant" ? {0 1} : {8 9 10 11}}]
set flops {}
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set plain 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
    incr plain
  }
}
result scan-replaced [expr {$plain == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, $plain flops without scan"

set on_chain 0
set bad_chains {}
set avoid [synchronizer_first_stages $flops]
foreach index $chains {
  set port [[block] findBTerm "scan_in\[$index\]"]
  set step [expr {$port eq "NULL" ? {} : [scan_successors [$port getNet]]}]
  set length 0
  set clocks {}
  set last ""
  while {[llength $step] == 1 && [lindex $step 0 0] eq "flop"} {
    set last [lindex $step 0 1]
    lappend clocks [clock_of $last]
    incr length
    set step [scan_successors [net_of $last Q]]
    if {$length > [llength $flops]} {
      break
    }
  }
  set ends [expr {[llength $step] == 1 && [lindex $step 0 0] eq "port"
                  && [[lindex $step 0 1] getName] eq "scan_out\[$index\]"}]
  set one_clock [expr {[llength [lsort -unique $clocks]] == 1}]
  set clean_end [expr {$last ne "" && [$last getName] ni $avoid}]
  if {!$ends || !$one_clock || !$clean_end} {
    lappend bad_chains $index
  }
  incr on_chain $length
  puts "      chain $index: $length flops, clock [lsort -unique $clocks], ends at scan_out: $ends"
}
result chains [expr {![llength $bad_chains] && $on_chain == [llength $flops]}] \
  "$on_chain of [llength $flops] scan flops on chains [join $chains {, }], broken: [expr {[llength $bad_chains] ? $bad_chains : "none"}]"

# Routing layers of the pins
set high_pins 0
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        incr high_pins
      }
    }
  }
}
result pin-layers [expr {$high_pins == 0}] "$high_pins signal pin shapes outside Metal2 to Metal5"

proc pin_side {bterm} {
  set die [[block] getDieArea]
  lassign [bterm_centre $bterm] x y
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

proc check_pin_sides {rules} {
  set wrong {}
  set counted 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        incr counted
        if {[pin_side $bterm] ne $side} {
          lappend wrong $name
        }
        break
      }
    }
  }
  result pin-sides [expr {![llength $wrong]}] \
    "$counted pins checked, [llength $wrong] on the wrong edge [lrange $wrong 0 4]"
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Level-specific floorplan
if {$design eq "quadrant"} {

  # Pins on the west, east and inner edges
  check_pin_sides {in_* west pix_clk south pix_rst_n south edge_*_row_* south * east}
  set middle [expr {[to_um [$die xMax]] / 2.0}]
  lassign [bterm_centre [[block] findBTerm pix_clk]] clock_x
  result clock-pin [expr {abs([to_um $clock_x] - $middle) < 20}] \
    [format "pix_clk at x = %.2f um, middle %.2f um" [to_um $clock_x] $middle]
  set order_ok 1
  foreach bterm [[block] getBTerms] {
    lassign [bterm_centre $bterm] x y
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![regexp {^pix_} [$bterm getName]] && [to_um $y] > $corridor_height} {
      set order_ok 0
    }
  }
  result pin-order $order_ok \
    "stream inputs on the west edge, vertical exchange on the inner edge, the other signal pins on the east edge, all within the corridor"

  # Edge pins under free Metal5 tracks: east pins at 0.42 or 1.26 um into each
  # reserved period, stream pins at 0, so that the top reaches each straight
  # across the partition beside it
  set off_track {}
  set pitch [um $metal5_pitch]
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^pix_|^edge_.*_row_} $name]} {
      continue
    }
    lassign [bterm_centre $bterm] x y
    set slot [expr {(($y - [$die yMin]) % $period) / double($pitch)}]
    set wanted [expr {[string match in_* $name] ? {0.0} : {1.0 3.0}}]
    if {$slot ni $wanted} {
      lappend off_track $name
    }
  }
  result pin-tracks [expr {![llength $off_track]}] \
    "[llength $off_track] edge pins off their free Metal5 tracks [lrange $off_track 0 4]"

  # Edge pins clear of the trunk bands, which the top may not cross
  set in_band {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^pix_|^edge_.*_row_} [$bterm getName]]} {
      continue
    }
    lassign [bterm_centre $bterm] x y
    foreach band $trunk_bands {
      lassign $band low high
      if {$y > [um $low] && $y < [um $high]} {
        lappend in_band [$bterm getName]
      }
    }
  }
  result pin-bands [expr {![llength $in_band]}] \
    "[llength $in_band] edge pins inside the trunk bands $trunk_bands [lrange $in_band 0 4]"

  # Memory column
  set column {}
  foreach master_name [list $map_macro $dwell_macro] {
    foreach inst [insts_of_master $master_name] {
      lappend column [list $inst [lindex [inst_box $inst] 1]]
    }
  }
  set column [lsort -real -decreasing -index 1 $column]
  set expected $memory_orients
  set masters [lmap kind $memory_column {set ${kind}_macro}]
  set ok [expr {[llength $column] == 4}]
  set text {}
  for {set i 0} {$ok && $i < 4} {incr i} {
    set inst [lindex $column $i 0]
    lassign [inst_box $inst] x0 y0 x1 y1
    if {[$inst getOrient] ne [lindex $expected $i] || [[$inst getMaster] getName] ne [lindex $masters $i]
        || $x0 > 0.01} {
      set ok 0
    }
    lappend text "[$inst getOrient] [format %.2f $y0]"
  }
  if {$ok} {
    # A channel is at least its set height, less half a Metal3 track pitch by
    # which a memory may stand off to centre its pin row on a track.
    set slack [expr {$metal5_pitch / 2 + 0.01}]
    set ok [expr {abs([lindex [inst_box [lindex $column 0 0]] 3] - [to_um [$die yMax]]) < 0.01}]
    foreach upper {0 2} {
      lassign [inst_box [lindex $column $upper 0]] - upper_y
      lassign [inst_box [lindex $column [expr {$upper + 1}] 0]] - - - lower_y
      set channel [set [lindex $memory_column $upper]_channel]
      if {$upper_y - $lower_y - $channel <= -$slack} {
        set ok 0
      }
    }
  }
  result macros $ok \
    "memory column from the north edge ([join $memory_column]), each pair's pin edges facing its channel (at least $map_channel um map, $dwell_channel um dwell): $text"

  # Metal5 corridor
  set corridor 0
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$obstruction isExceptPGNetsObstruction]
        && [$box yMin] == [$die yMin] && [$box xMax] >= [$die xMax] && [to_um [$box dy]] >= 150.0} {
      incr corridor
    }
  }
  result corridor [expr {$corridor == 1}] "Metal5 corridor along the inner edge kept from the partition's signals"
} else {

  # Pins by interface
  check_pin_sides {rx* west pix_clk west pix_rst_n west out_* east ahb_* north frame_sync north
                   fab_* north scan_* north}
  lassign [bterm_centre [[block] findBTerm pix_clk]] - clock_y
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  result clock-pin [expr {abs($clock_y - $middle) < [um 20]}] \
    [format "pix_clk at y = %.2f um, middle %.2f um" [to_um $clock_y] [to_um $middle]]

  # Partitions and the output buffer
  set partition_ok 1
  set text {}
  set first_reserved [lindex $wanted 0]
  foreach {name orient} {u_quad0 R0 u_quad1 R0 u_quad2 MX u_quad3 MX} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set partition_ok 0
      continue
    }
    set box [$inst getBBox]
    set local_reserved [expr {[um [expr {$metal5_pitch * $reserved_phase}]]}]
    if {$orient eq "R0"} {
      set mapped [expr {[$box yMin] + $local_reserved}]
    } else {
      set mapped [expr {[$box yMax] - $local_reserved}]
    }
    set aligned [expr {($mapped - $first_reserved) % $period == 0 && [$box dy] % $period == 0}]
    if {[$inst getOrient] ne $orient || !$aligned} {
      set partition_ok 0
    }
    lappend text "$name [$inst getOrient] [format %.2f [to_um [$box yMin]]]"
  }
  result partitions $partition_ok "R0 north row, MX south row, reserved tracks in step with the top: $text"

  set pairs [insts_of_master $buffer_macro]
  set ok [expr {[llength $pairs] == 6}]
  set sorted [lsort -real -decreasing -index 1 [lmap inst $pairs {list $inst [lindex [inst_box $inst] 1]}]]
  set orients [lmap item $sorted {[lindex $item 0] getOrient}]
  result buffer-macros [expr {$ok && $orients eq $buffer_orients}] \
    "six output-buffer macros, a facing pair at each end and one on each side of the band, north to south: $orients"
}

# Macros inside the die and clear of each other
set macros [lsearch -all -inline -not [lmap inst [[block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    } elseif {[[$inst getMaster] getName] ne [[$other getMaster] getName] && [$box xMin] <= [$obox xMax] \
                && [$obox xMin] <= [$box xMax] && [$box yMin] <= [$obox yMax] && [$obox yMin] <= [$box yMax]} {
      # Different memories bring their edge supply pins to different places
      lappend illegal "[$inst getName] touches [$other getName]"
    }
  }
}
result macros-legal [expr {![llength $illegal]}] \
  "[llength $macros] macros inside the die, fixed and apart[expr {[llength $illegal] ? ": [join [lrange $illegal 0 4] {, }]" : ""}]"

# Supply pins on supply nets
set unconnected {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off a supply net[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 4] {, }]" : ""}]"

puts "check_floorplan $design: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
