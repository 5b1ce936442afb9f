# Procedures used at both levels

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc read_kit {macro_lefs macro_libs} {
  global tech_lef cell_lef cell_lib_slow
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_liberty $cell_lib_slow
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc open_stage {db_file sdc_file macro_libs} {
  global cell_lib_slow rc_script
  read_liberty $cell_lib_slow
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_db $db_file
  read_sdc $sdc_file
  source $rc_script
}

proc set_threads {} {
  if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
  }
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

# Tracks follow the cell grid: 0.48 um across, 0.42 um along the rows.
proc make_routing_tracks {} {
  global site_width metal5_pitch
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $metal5_pitch
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

proc reserved_track_ys {} {
  global metal5_pitch reserved_period reserved_phase
  set die [[block] getDieArea]
  set pitch [um $metal5_pitch]
  set step [expr {$pitch * $reserved_period}]
  set ys {}
  for {set y [expr {[$die yMin] + $reserved_phase * $pitch}]} {$y < [$die yMax]} {incr y $step} {
    lappend ys $y
  }
  return $ys
}

proc reserve_metal5_tracks {} {
  global reserved_width
  set die [[block] getDieArea]
  set x0 [to_um [$die xMin]]
  set x1 [to_um [$die xMax]]
  set half [expr {$reserved_width / 2.0}]
  set count 0
  foreach y [reserved_track_ys] {
    set y [to_um $y]
    create_obstruction -layer Metal5 -region [list $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    incr count
  }
  puts "reserved Metal5 tracks: $count"
}

proc padded_masters {} {
  global padding_min_signal_pins clock_gate_masters scan_twins
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set name [$master getName]
      if {[signal_pin_count $master] >= $padding_min_signal_pins
          || $name in $clock_gate_masters
          || $name in [dict values $scan_twins]} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}

proc apply_placement_rules {} {
  global padding_sites
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  puts "padded masters: [llength $masters]"
}

# Clock nets that reach no register or macro pin are the trunks of the tree.
# The adjustments leave room on the crowded lower layers for detailed routing.
proc apply_routing_rules {} {
  global signal_layers clock_trunk_layers layer_adjustments
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f %.3f %.3f" [$inst getName] $orient \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# A memory's signal pins stand in one row, 0.26 um deep, along its pin edge.
# The router joins neighbouring pins of one net by Metal2 drawn on a Metal3
# track, and where that track missed the pin row by 0.01 um the strap and the
# pins left notches under the Metal2 spacing rule (M2.b). The macro moves by
# at most half a track pitch, inside the die, so that a track runs through the
# middle of its pin row.
proc align_pin_row {inst} {
  global metal5_pitch
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
  set pitch [um $metal5_pitch]
  set centre [expr {($low + $high) / 2}]
  set below [expr {$centre % $pitch}]
  set box [$inst getBBox]
  set die [[block] getDieArea]
  foreach shift [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [list [expr {-$below}] [expr {$pitch - $below}]]] {
    if {[$box yMin] + $shift >= [$die yMin] && [$box yMax] + $shift <= [$die yMax]} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + $shift}]
      $inst setPlacementStatus $status
      puts [format "%s pin row centred on a track, moved %+.3f um" [$inst getName] [to_um $shift]]
      return
    }
  }
  error "[$inst getName] cannot centre its pin row on a track inside the die"
}

# A channel keeps edge_rows rows next to each of its pin edges, for the
# capture flops and the ties of the memory pins, and repeater_rows rows in its
# middle. The rest is left to routing, since the channel carries every wire of
# its memories. The middle rows are named repeater_* so that placement can
# keep logic off them until the repair.
proc clear_channel_rows {x0 y0 x1 y1 edge_rows {repeater_rows 2}} {
  set x0 [um $x0]
  set y0 [um $y0]
  set x1 [um $x1]
  set y1 [um $y1]
  set inside {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend inside [list $row [$box yMin]]
    }
  }
  set ys [lsort -integer -unique [lmap item $inside {lindex $item 1}]]
  set count [llength $ys]
  set edges [concat [lrange $ys 0 [expr {$edge_rows - 1}]] [lrange $ys end-[expr {$edge_rows - 1}] end]]
  set middle [lrange $ys [expr {($count - $repeater_rows) / 2}] [expr {($count + $repeater_rows) / 2 - 1}]]
  set cleared 0
  foreach item $inside {
    lassign $item row y
    if {$y in $edges} {
      continue
    }
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbRow_destroy $row
    set start [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
    if {$y in $middle} {
      odb::dbRow_create [block] repeater_$name $site $left $y $orient HORIZONTAL \
        [expr {(min($start, $right) - $left) / $step}] $step
    } else {
      set sites [expr {($x0 - $left) / $step}]
      if {$sites > 0} {
        odb::dbRow_create [block] ${name}_west $site $left $y $orient HORIZONTAL $sites $step
      }
      incr cleared
    }
    set sites [expr {($right - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create [block] ${name}_east $site $start $y $orient HORIZONTAL $sites $step
    }
  }
  puts [format "rows cleared from %.2f %.2f to %.2f %.2f: %d" [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] $cleared]
}

# Movable cells inside a box move to the height of the partition pin, or of
# the cell in the box before, that they connect to. Wires over a partition can
# only run straight on Metal5, so a repeater beside it must stand level with
# the pin that its wire comes from.
proc align_with_pins {box before} {
  lassign $box x0 y0 x1 y1
  set moved {}
  foreach inst [[block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [inst_centre $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set target ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[[$other_inst getMaster] isBlock] && [string match u_quad* [$other_inst getName]]} {
          set box_of [$other getBBox]
          set target [expr {([$box_of yMin] + [$box_of yMax]) / 2}]
        } elseif {[dict exists $before $other_inst]} {
          set target [dict get $before $other_inst]
        }
        if {$target ne ""} {
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target ne ""} {
      set height [[$inst getMaster] getHeight]
      $inst setLocation [lindex [$inst getLocation] 0] [expr {$target - $height / 2}]
      dict set moved $inst $target
    }
  }
  return $moved
}

# Combinational cells in front of the data pins of some flops, back to the
# flops, ports and blocks that feed them
proc logic_cone {flops} {
  set cone {}
  set queue $flops
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$driver isOutputSignal] || [$master isSequential] || [$master isBlock]
            || [dict exists $cone $source]} {
          continue
        }
        dict set cone $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $cone]
}

# Hard blockages over the repeater rows of the channels, for global placement
proc block_repeater_rows {} {
  set blockages {}
  foreach row [[block] getRows] {
    if {[string match repeater_* [$row getName]]} {
      set box [$row getBBox]
      lappend blockages [create_blockage -region [list [to_um [$box xMin]] [to_um [$box yMin]] \
        [to_um [$box xMax]] [to_um [$box yMax]]]]
    }
  }
  return $blockages
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

proc via_pad {via layer_name} {
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return {}
}

# Middle between two reserved tracks, nearest to y, in database units.
proc free_metal5_y {y} {
  global metal5_pitch reserved_period reserved_phase
  set period [um [expr {$metal5_pitch * $reserved_period}]]
  set centre [expr {[[[block] getDieArea] yMin] + [um [expr {$metal5_pitch * $reserved_phase}]] + $period / 2}]
  set steps [expr {round(double($y - $centre) / $period)}]
  return [expr {$centre + $steps * $period}]
}

# A grid via stack lands on Metal5 at its rail's height, so three rails in four
# put a pad (and pdngen's Metal5 patch) on or beside a reserved track. Those
# stacks keep their lower vias on the rail, land on Metal5 midway between
# reserved tracks and step back to the rail on Metal4, at most 0.84 um away.
# Below corridor_top only one stack in stacks_per_landing reaches Metal5, and a
# Metal4 strap joins the rails of the others to it, so that the pads take as
# few corridor tracks as possible.
proc step_vias_off_reserved_tracks {corridor_top stacks_per_landing} {
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set corridor_top [um $corridor_top]
  set moved 0
  set dropped 0
  foreach net_name {VDD VSS} {
    set net [[block] findNet $net_name]
    foreach swire [$net getSWires] {
      set stacks {}
      set patches {}
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "Metal5" && [$box getDY] < [um 1.0]} {
            dict lappend patches [list $x $y] $box
          }
          continue
        }
        set via [via_of $box]
        if {[[$via getBottomLayer] getName] in {Metal4 Metal5}} {
          dict lappend stacks [list $x $y] [list $box $via]
        }
      }

      # Landings in the corridor
      set columns {}
      dict for {place vias} $stacks {
        lassign $place x y
        if {$y < $corridor_top && [llength $vias] == 2} {
          dict lappend columns $x $y
        }
      }
      set straps {}
      set drop {}
      dict for {x ys} $columns {
        set ys [lsort -integer $ys]
        for {set i 0} {$i < [llength $ys]} {incr i $stacks_per_landing} {
          set group [lrange $ys $i [expr {$i + $stacks_per_landing - 1}]]
          set keep [lindex $group [expr {[llength $group] / 2}]]
          foreach y $group {
            if {$y != $keep} {
              dict set drop [list $x $y] 1
            }
          }
          lappend straps [list $x [lindex $group 0] [lindex $group end] $keep]
        }
      }

      dict for {place vias} $stacks {
        lassign $place x y
        set target [free_metal5_y $y]
        set remove [dict exists $drop $place]
        if {$target == $y && !$remove} {
          continue
        }
        set jog {}
        foreach item $vias {
          lassign $item box via
          if {[$via getBottomLayer] eq $metal4} {
            set jog [via_pad $via Metal4]
          }
          odb::dbSBox_destroy $box
          if {!$remove} {
            odb::dbSBox_create $swire $via $x $target STRIPE
          }
        }
        if {[dict exists $patches $place]} {
          foreach box [dict get $patches $place] {
            set shift [expr {$target - $y}]
            if {!$remove} {
              odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                [$box xMax] [expr {[$box yMax] + $shift}] STRIPE
            }
            odb::dbSBox_destroy $box
          }
        }
        if {$remove} {
          incr dropped
        } elseif {$jog ne ""} {
          lassign $jog x0 y0 x1 y1
          set low [expr {min($y + $y0, $target + $y0)}]
          set high [expr {max($y + $y1, $target + $y1)}]
          odb::dbSBox_create $swire $metal4 [expr {$x + $x0}] $low [expr {$x + $x1}] $high STRIPE
          incr moved
        }
      }

      foreach strap $straps {
        lassign $strap x first last keep
        set via [lindex [dict get $stacks [list $x $keep]] 0 1]
        foreach item [dict get $stacks [list $x $keep]] {
          if {[[lindex $item 1] getBottomLayer] eq $metal4} {
            set via [lindex $item 1]
          }
        }
        lassign [via_pad $via Metal4] x0 y0 x1 y1
        set target [free_metal5_y $keep]
        set low [expr {min($first, $target) + $y0}]
        set high [expr {max($last, $target) + $y1}]
        odb::dbSBox_create $swire $metal4 [expr {$x + $x0}] $low [expr {$x + $x1}] $high STRIPE
      }
    }
  }
  puts "grid via stacks stepped to free Metal5: $moved, left on Metal4 in the corridor: $dropped"
  return $moved
}

# Grid of one memory: Metal5 stripes centred between reserved tracks, joined
# to the macro's Metal4 supply pins below and the TopMetal1 straps above. No
# stripe starts below floor_y, which keeps them out of a corridor.
proc add_macro_grid {inst floor_y} {
  global macro_strap_width macro_strap_pitch metal5_pitch reserved_period
  set name [$inst getName]
  set box [$inst getBBox]
  set lowest [expr {max([$box yMin] + [um 2.0], [um $floor_y] + [um $macro_strap_width])}]
  set first [free_metal5_y $lowest]
  if {$first < $lowest} {
    set first [free_metal5_y [expr {$first + [um [expr {$metal5_pitch * $reserved_period}]]}]]
  }
  set offset [to_um [expr {$first - [$box yMin]}]]
  set grid_name "sram_[regsub -all {[^A-Za-z0-9]+} $name _]"
  define_pdn_grid -name $grid_name -macro -instances [list [regsub -all {[][\\.$]} $name {\\&}]] \
    -grid_over_pg_pins -starts_with POWER
  add_pdn_stripe -grid $grid_name -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

# pdngen stops the top's straps short of the partitions. Each strap pin of a
# partition is carried over the whole die height on TopMetal1, where it meets
# the top's own strap of the same pitch and phase.
proc join_partition_straps {} {
  set die [[block] getDieArea]
  set tech [[ord::get_db] getTech]
  set count 0
  set done {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "quadrant"} {
      continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "[$inst getName] is turned [$inst getOrient]; its straps would leave the top's pitch"
    }
    set x0 [[$inst getBBox] xMin]
    foreach mterm [$master getMTerms] {
      set net_name [$mterm getName]
      if {$net_name ni {VDD VSS}} {
        continue
      }
      set net [[block] findNet $net_name]
      set swire [lindex [$net getSWires] 0]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] < [$master getHeight] / 2} {
            continue
          }
          set left [expr {$x0 + [$shape xMin]}]
          set key [list $net_name $left]
          if {$key in $done} {
            continue
          }
          lappend done $key
          odb::dbSBox_create $swire [$shape getTechLayer] $left [$die yMin] [expr {$x0 + [$shape xMax]}] \
            [$die yMax] STRIPE
          incr count
        }
      }
    }
  }
  puts "partition straps carried over the die: $count"
}

# Flops that capture a memory's read data sit in the two rows next to its pin
# edge, each near its own pin, and stay there. The read leaves little of the
# period past the macro's clock to output, so these wires must stay short.
proc place_capture_flops {master_names} {
  global site_width padding_sites
  set site [um $site_width]
  set rows_by_y {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows_by_y]]
  set placed 0
  foreach master_name $master_names {
    foreach macro [insts_of_master $master_name] {
      set box [$macro getBBox]
      set flops {}
      foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
        if {[llength $loads] != 1} {
          continue
        }
        set flop [[lindex $loads 0] getInst]
        if {![[$flop getMaster] isSequential] || [[$flop getMaster] isBlock]} {
          continue
        }
        set pin [$iterm getBBox]
        lappend flops [list $flop [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMin]]
      }
      if {![llength $flops]} {
        continue
      }

      # The two rows beside the pin edge
      set pin_y [lindex $flops 0 2]
      if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        set candidates [lreverse [lmap y $row_ys {expr {$y < [$box yMin] ? $y : [continue]}}]]
      } else {
        set candidates [lmap y $row_ys {expr {$y >= [$box yMax] ? $y : [continue]}}]
      }
      set ends {}
      set k 0
      foreach item [lsort -integer -index 1 $flops] {
        lassign $item flop x
        set usable {}
        foreach y $candidates {
          foreach segment [dict get $rows_by_y $y] {
            if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
              lappend usable [concat $y $segment]
            }
          }
          if {[llength $usable] == 2} {
            break
          }
        }
        if {[llength $usable] < 2} {
          continue
        }
        lassign [lindex $usable [expr {$k % 2}]] y row_x0 row_x1 orient
        incr k
        set width [[$flop getMaster] getWidth]
        set left [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site) * $site}]
        if {[dict exists $ends $y]} {
          set left [expr {max($left, [dict get $ends $y] + 2 * $padding_sites * $site)}]
        }
        set left [expr {max($left, $row_x0)}]
        set limit [expr {$row_x0 + (($row_x1 - $width - $row_x0) / $site) * $site}]
        if {$left > $limit} {
          set left $limit
          if {[dict exists $ends $y] && $left < [dict get $ends $y] + 2 * $padding_sites * $site} {
            continue
          }
        }
        $flop setOrient $orient
        $flop setLocation $left $y
        $flop setPlacementStatus FIRM
        dict set ends $y [expr {$left + $width}]
        incr placed
      }
    }
  }
  puts "capture flops placed at the memory pins: $placed"
}

# Late clock arrival, flops and memories apart
proc report_clock_arrivals {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
    dict lappend groups $kind [get_property $pin arrival_max_rise]
  }
  foreach kind {flops macros} {
    if {![dict exists $groups $kind]} {
      continue
    }
    set arrivals [lsort -real [dict get $groups $kind]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock arrival at %s (%d pins): min %.3f mean %.3f max %.3f spread %.3f ns" $kind \
      [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# Hold repair with scan_en free, so that the shift paths get hold buffers too.
# The setup of scan_en itself is timed in the shift mode at 25 MHz, and is left
# out here. At the pixel clock it missed by 3.3 ns, and the repair then spent
# over 2,000 buffers on it. The memories' clock pins get more hold uncertainty
# than the clock's 0.05 ns, because with that alone their inputs missed hold
# by 0.01 ns at the fast corner, which the flow does not load.
proc repair_hold {} {
  global scan_enable_port map_macro dwell_macro hold_margin memory_hold_uncertainty
  set scan_enable [get_ports $scan_enable_port]
  set memory_clock_pins [get_pins -filter is_clock -of_objects \
    [get_cells -hierarchical -filter "ref_name == $map_macro || ref_name == $dwell_macro"]]
  unset_case_analysis $scan_enable
  set_false_path -setup -from $scan_enable
  set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins
  repair_timing -hold -hold_margin $hold_margin
  unset_clock_uncertainty -hold $memory_clock_pins
  unset_path_exceptions -setup -from $scan_enable
  set_case_analysis 0 $scan_enable
}

# The block's own obstructions give way to claims on whole layers over its
# outline, for an abstract
proc claim_outline {layers} {
  foreach obstruction [[block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  set die [[block] getDieArea]
  foreach layer $layers {
    create_obstruction -layer $layer -region [list 0 0 [to_um [$die xMax]] [to_um [$die yMax]]]
  }
}

# Half the width of the cut that keeps a reserved Metal5 track open in an
# abstract: the keep-out and the layer's spacing
proc reserved_cut_half {} {
  global reserved_width
  set metal5 [[[ord::get_db] getTech] findLayer Metal5]
  return [expr {$reserved_width / 2 + [to_um [$metal5 getSpacing]]}]
}

# Abstract of a block with its routing claims, for the level above. The writer
# also lists the TopMetal1 straps as obstructions, which would keep the straps
# above off the block's own strap pins, so only the pins stay on TopMetal1.
# Each claim on Metal5 is then cut into strips that leave every reserved track
# open.
proc write_block_abstract {lef} {
  global metal5_pitch reserved_period reserved_phase
  write_abstract_lef -bloat_factor 1 $lef

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set skip [expr {[lindex $line 1] eq "TopMetal1"}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file

  puts [exec python3 $::env(FLOW_DIR)/common/lef_strips.py $lef --layer Metal5 \
    --pitch $metal5_pitch --period $reserved_period --phase $reserved_phase --cut [reserved_cut_half]]
}
