# Scan replacement and stitching by odb

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

proc is_scan_flop {inst} {
  global scan_twins
  return [expr {[[$inst getMaster] getName] in [dict values $scan_twins]}]
}

# Replace each flop by its scan twin: the old instance is removed and a new
# one of the same name takes over its nets, its place and its orientation.
proc swap_scan_flops {} {
  global scan_twins scan_enable_pin scan_enable_port clock_gate_masters
  set db [ord::get_db]
  set enable [[block] findNet $scan_enable_port]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create [block] $scan_enable_port]
    [[block] findBTerm $scan_enable_port] connect $enable
  }
  set count 0
  set missing {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [$master isSequential]
          && $name ni [dict values $scan_twins] && $name ni $clock_gate_masters} {
        lappend missing $name
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set inst_name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend links [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create [block] $twin $inst_name]
    foreach {pin net} $links {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm $scan_enable_pin] connect $enable
    if {$placed} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus PLACED
    }
    incr count
  }
  puts "flops replaced by scan twins: $count"
  if {[llength $missing]} {
    error "sequential cells without a scan twin: [lsort -unique $missing]"
  }
  return $count
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that must not end a chain: the first stage of a synchronizer, whose D
# comes from a tie cell (reset synchronizer) or from a flop of another clock.
# Stitching runs before the tie cells are placed beside their loads, when a
# shared tie cell may still reach D through buffers, so the driver is traced
# back through buffers and inverters.
proc synchronizer_first_stages {flops} {
  set first {}
  foreach inst $flops {
    set net [net_of $inst D]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    while {$driver ne "" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set input_net [net_of [$driver getInst] A]
      if {$input_net eq "NULL"} {
        break
      }
      set driver [net_driver $input_net]
    }
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match *tie* $driver_master]} {
      lappend first [$inst getName]
    } elseif {[[$driver_inst getMaster] isSequential]
              && [clock_of $driver_inst] ne [clock_of $inst]} {
      lappend first [$inst getName]
    }
  }
  return $first
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock of a flop is the port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc clock_of {inst} {
  set net [net_of $inst CLK]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set next NULL
    foreach pin {A CLK} {
      set iterm [$driver_inst findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Flops of one clock are shared out over its chains in equal counts by their
# bearing from the chains' ports, so that each chain takes one sector of the
# die. The sweep starts after the widest empty bearing, so that no sector
# wraps around the ports.
proc sweep_groups {flops port count} {
  lassign $port port_x port_y
  set bearings {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend bearings [list $inst [expr {atan2($y - $port_y, $x - $port_x)}]]
  }
  set bearings [lsort -real -index 1 $bearings]
  set total [llength $bearings]
  set turn [expr {2 * acos(-1)}]
  set widest -1
  set start 0
  for {set k 0} {$k < $total} {incr k} {
    set next [expr {($k + 1) % $total}]
    set gap [expr {[lindex $bearings $next 1] - [lindex $bearings $k 1]}]
    if {$gap <= 0} {
      set gap [expr {$gap + $turn}]
    }
    if {$gap > $widest} {
      set widest $gap
      set start $next
    }
  }
  set bearings [concat [lrange $bearings $start end] [lrange $bearings 0 [expr {$start - 1}]]]

  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set group {}
    foreach entry [lrange $bearings [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]] {
      lappend group [lindex $entry 0]
    }
    lappend groups $group
  }
  return $groups
}

# Grid step that puts about the given number of points in a cell
proc grid_step {xs ys per_cell} {
  set x_range [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set y_range [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  return [expr {max(1, int(sqrt(double($x_range) * $y_range * $per_cell / [llength $xs])))}]
}

proc point_grid {xs ys step} {
  set grid [dict create]
  set i 0
  foreach x $xs y $ys {
    dict lappend grid [expr {$x / $step}],[expr {$y / $step}] $i
    incr i
  }
  return $grid
}

# The nearest points of every point, by Manhattan distance, from the grid
# cells around it
proc near_points {xs ys count} {
  set step [grid_step $xs $ys 4]
  set grid [point_grid $xs $ys $step]
  set total [llength $xs]
  set wanted [expr {min($count, $total - 1)}]
  set near {}
  for {set i 0} {$i < $total} {incr i} {
    set x [lindex $xs $i]
    set y [lindex $ys $i]
    set cell_x [expr {$x / $step}]
    set cell_y [expr {$y / $step}]
    for {set ring 1} {1} {incr ring} {
      set found {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          set key [expr {$cell_x + $dx}],[expr {$cell_y + $dy}]
          if {![dict exists $grid $key]} {
            continue
          }
          foreach j [dict get $grid $key] {
            if {$j != $i} {
              lappend found [list $j [expr {abs($x - [lindex $xs $j]) + abs($y - [lindex $ys $j])}]]
            }
          }
        }
      }
      if {[llength $found] >= $wanted} {
        break
      }
    }
    set points {}
    foreach entry [lrange [lsort -integer -index 1 $found] 0 [expr {$wanted - 1}]] {
      lappend points [lindex $entry 0]
    }
    lappend near $points
  }
  return $near
}

# Nearest-neighbour tour from point 0. Cells are searched ring by ring until
# no unsearched cell can hold a nearer point.
proc nearest_neighbour_tour {xs ys} {
  set step [grid_step $xs $ys 2]
  set grid [point_grid $xs $ys $step]
  set total [llength $xs]
  set current 0
  set key [expr {[lindex $xs 0] / $step}],[expr {[lindex $ys 0] / $step}]
  dict set grid $key [lsearch -all -inline -not -exact -integer [dict get $grid $key] 0]
  set tour [list 0]
  while {[llength $tour] < $total} {
    set x [lindex $xs $current]
    set y [lindex $ys $current]
    set cell_x [expr {$x / $step}]
    set cell_y [expr {$y / $step}]
    set best -1
    set best_distance 0
    for {set ring 0} {1} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {abs($dx) != $ring && abs($dy) != $ring} {
            continue
          }
          set key [expr {$cell_x + $dx}],[expr {$cell_y + $dy}]
          if {![dict exists $grid $key]} {
            continue
          }
          foreach j [dict get $grid $key] {
            set distance [expr {abs($x - [lindex $xs $j]) + abs($y - [lindex $ys $j])}]
            if {$best < 0 || $distance < $best_distance} {
              set best $j
              set best_distance $distance
            }
          }
        }
      }
      if {$best >= 0 && $best_distance <= $ring * $step} {
        break
      }
    }
    set key [expr {[lindex $xs $best] / $step}],[expr {[lindex $ys $best] / $step}]
    dict set grid $key [lsearch -all -inline -not -exact -integer [dict get $grid $key] $best]
    lappend tour $best
    set current $best
  }
  return $tour
}

# 2-opt on a closed tour: two edges are exchanged for the two that join their
# ends crosswise whenever that is shorter, trying only the near points of each
# point as new neighbours.
proc two_opt {xs ys tour near} {
  set total [llength $tour]
  if {$total < 4} {
    return $tour
  }
  set position [lrepeat $total 0]
  set k 0
  foreach point $tour {
    lset position $point $k
    incr k
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    for {set a 0} {$a < $total} {incr a} {
      set i [lindex $position $a]
      set b [lindex $tour [expr {($i + 1) % $total}]]
      set ax [lindex $xs $a]
      set ay [lindex $ys $a]
      set bx [lindex $xs $b]
      set by [lindex $ys $b]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      foreach c [lindex $near $a] {
        set j [lindex $position $c]
        set e [lindex $tour [expr {($j + 1) % $total}]]
        if {$c == $b || $e == $a} {
          continue
        }
        set cx [lindex $xs $c]
        set cy [lindex $ys $c]
        set ex [lindex $xs $e]
        set ey [lindex $ys $e]
        set gain [expr {$ab + abs($cx - $ex) + abs($cy - $ey)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $ex) - abs($by - $ey)}]
        if {$gain <= 0} {
          continue
        }
        set from [expr {($i + 1) % $total}]
        if {$from <= $j} {
          set low $from
          set high $j
        } else {
          set low [expr {$j + 1}]
          set high $i
        }
        set tour [lreplace $tour $low $high {*}[lreverse [lrange $tour $low $high]]]
        for {set k $low} {$k <= $high} {incr k} {
          lset position [lindex $tour $k] $k
        }
        incr moves
        break
      }
    }
    if {!$moves} {
      break
    }
  }
  return $tour
}

# Or-opt on a closed tour: a run of one to three points is moved, either way
# round, between a near point and its successor whenever that is shorter.
proc or_opt {xs ys tour near} {
  set total [llength $tour]
  if {$total < 8} {
    return $tour
  }
  set position [lrepeat $total 0]
  set k 0
  foreach point $tour {
    lset position $point $k
    incr k
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set moves 0
    for {set i 1} {$i < $total - 3} {incr i} {
      foreach run {1 2 3} {
        set last_index [expr {$i + $run - 1}]
        if {$last_index + 1 >= $total} {
          break
        }
        set first [lindex $tour $i]
        set last [lindex $tour $last_index]
        set before [lindex $tour [expr {$i - 1}]]
        set after [lindex $tour [expr {$last_index + 1}]]
        set fx [lindex $xs $first]
        set fy [lindex $ys $first]
        set lx [lindex $xs $last]
        set ly [lindex $ys $last]
        set px [lindex $xs $before]
        set py [lindex $ys $before]
        set nx [lindex $xs $after]
        set ny [lindex $ys $after]
        set saved [expr {abs($px - $fx) + abs($py - $fy) + abs($lx - $nx) + abs($ly - $ny)
                         - abs($px - $nx) - abs($py - $ny)}]
        if {$saved <= 0} {
          continue
        }
        set best_gain 0
        set best_c -1
        set best_reversed 0
        foreach c [concat [lindex $near $first] [lindex $near $last]] {
          set j [lindex $position $c]
          if {$j >= $i - 1 && $j <= $last_index} {
            continue
          }
          set e [lindex $tour [expr {($j + 1) % $total}]]
          set cx [lindex $xs $c]
          set cy [lindex $ys $c]
          set ex [lindex $xs $e]
          set ey [lindex $ys $e]
          set ce [expr {abs($cx - $ex) + abs($cy - $ey)}]
          set forward [expr {abs($cx - $fx) + abs($cy - $fy) + abs($lx - $ex) + abs($ly - $ey) - $ce}]
          set backward [expr {abs($cx - $lx) + abs($cy - $ly) + abs($fx - $ex) + abs($fy - $ey) - $ce}]
          if {$saved - $forward > $best_gain} {
            set best_gain [expr {$saved - $forward}]
            set best_c $c
            set best_reversed 0
          }
          if {$saved - $backward > $best_gain} {
            set best_gain [expr {$saved - $backward}]
            set best_c $c
            set best_reversed 1
          }
        }
        if {$best_c < 0} {
          continue
        }
        set segment [lrange $tour $i $last_index]
        if {$best_reversed} {
          set segment [lreverse $segment]
        }
        set tour [lreplace $tour $i $last_index]
        set j [lsearch -exact -integer $tour $best_c]
        set tour [linsert $tour [expr {$j + 1}] {*}$segment]
        set low [expr {min($i, $j + 1)}]
        set high [expr {max($last_index, $j + $run)}]
        for {set k $low} {$k <= $high} {incr k} {
          lset position [lindex $tour $k] $k
        }
        incr moves
        break
      }
    }
    if {!$moves} {
      break
    }
  }
  return $tour
}

# Orders a group of flops as a short loop that leaves the port and comes back
# to it. The tour starts by nearest neighbour and is shortened by 2-opt and
# Or-opt. The port is its point 0 and is left out of the order.
proc short_loop {flops port} {
  set xs [list [lindex $port 0]]
  set ys [list [lindex $port 1]]
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set tour [nearest_neighbour_tour $xs $ys]
  set near [near_points $xs $ys 10]
  set tour [two_opt $xs $ys $tour $near]
  set tour [two_opt $xs $ys [or_opt $xs $ys $tour $near] $near]
  set k [lsearch -exact -integer $tour 0]
  set order {}
  foreach point [concat [lrange $tour [expr {$k + 1}] end] [lrange $tour 0 [expr {$k - 1}]]] {
    lappend order [lindex $flops [expr {$point - 1}]]
  }
  return $order
}

# Scan wire of a chain, estimated as the Manhattan distance from port to flop,
# flop to flop and back to the port
proc chain_length {order port} {
  lassign $port x y
  set length 0
  foreach inst $order {
    lassign [inst_centre $inst] next_x next_y
    set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  return [expr {$length + abs([lindex $port 0] - $x) + abs([lindex $port 1] - $y)}]
}

proc port_centre {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [bterm_centre [[block] findBTerm $name]] port_x port_y
    incr x $port_x
    incr y $port_y
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

proc connect_scan_in {port_name inst} {
  global scan_data_pin
  set bterm [[block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $port_name]
    $bterm connect $net
  }
  set iterm [$inst findITerm $scan_data_pin]
  $iterm disconnect
  $iterm connect $net
}

# The scan output may be tied low in the netlist, directly or through a port
# buffer: the tie is replaced by the last flop of the chain.
proc connect_scan_out {port_name inst} {
  set bterm [[block] findBTerm $port_name]
  set q [net_of $inst Q]
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $q
    remove_if_dangling $old
  } else {
    if {$net ne "NULL"} {
      $bterm disconnect
      remove_if_dangling $net
    }
    $bterm connect $q
  }
}

proc remove_if_dangling {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Each chain is given as {index clock}. The flops of one clock are shared out
# over its chains by sector around their ports, and each chain is a short loop
# through its sector.
proc stitch_scan_chains {chains report_file} {
  global scan_data_pin
  set by_clock {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend by_clock [clock_of $inst] $inst
    }
  }
  set out [open $report_file w]
  set stitched 0
  foreach clock [dict keys $by_clock] {
    set indexes {}
    set port_names {}
    foreach chain $chains {
      lassign $chain index chain_clock
      if {$chain_clock eq $clock} {
        lappend indexes $index
        lappend port_names "scan_in\[$index\]" "scan_out\[$index\]"
      }
    }
    if {![llength $indexes]} {
      close $out
      error "no chain for the flops of clock '$clock'"
    }
    set flops [dict get $by_clock $clock]
    set avoid [synchronizer_first_stages $flops]
    set groups [sweep_groups $flops [port_centre $port_names] [llength $indexes]]

    foreach index $indexes group $groups {
      set port [port_centre [list "scan_in\[$index\]" "scan_out\[$index\]"]]
      set order [end_on_ordinary_flop [short_loop $group $port] $avoid]
      connect_scan_in "scan_in\[$index\]" [lindex $order 0]
      for {set k 1} {$k < [llength $order]} {incr k} {
        set previous [lindex $order [expr {$k - 1}]]
        set iterm [[lindex $order $k] findITerm $scan_data_pin]
        $iterm disconnect
        $iterm connect [net_of $previous Q]
      }
      connect_scan_out "scan_out\[$index\]" [lindex $order end]
      puts $out "chain $index clock $clock length [llength $order]"
      foreach inst $order {
        puts $out "  [$inst getName]"
      }
      puts [format "scan chain %d (%s): %d flops, %.1f mm estimated" $index $clock [llength $order] \
        [expr {[to_um [chain_length $order $port]] / 1000}]]
      incr stitched [llength $order]
    }
  }
  close $out
  return $stitched
}

# A loop can be shifted either way, so a chain whose last flop is the first
# stage of a synchronizer is turned round. Only when both ends are such stages
# does the last trade places with the nearest ordinary flop before it.
proc end_on_ordinary_flop {order avoid} {
  set last [lindex $order end]
  if {[$last getName] ni $avoid} {
    return $order
  }
  if {[[lindex $order 0] getName] ni $avoid} {
    return [lreverse $order]
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    set candidate [lindex $order $k]
    if {[$candidate getName] ni $avoid} {
      set order [lreplace $order $k $k $last]
      return [lreplace $order end end $candidate]
    }
  }
  error "every flop of the chain is a synchronizer stage"
}
