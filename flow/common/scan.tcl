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
proc synchronizer_first_stages {flops} {
  set first {}
  foreach inst $flops {
    set net [net_of $inst D]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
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

# Orders a group of flops as a loop that leaves from the chain's ports and
# comes back to them: out along the western half, back along the eastern one.
proc loop_order {flops start_y} {
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [inst_centre $inst] 0]
  }
  set xs [lsort -integer $xs]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set out {}
  set back {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    if {$x < $median} {
      lappend out [list $inst $x $y]
    } else {
      lappend back [list $inst $x $y]
    }
  }
  set band [um 30]
  set away_from_ports [expr {$start_y > [[[block] getDieArea] yCenter] ? "decreasing" : "increasing"}]
  set towards_ports [expr {$away_from_ports eq "increasing" ? "decreasing" : "increasing"}]
  return [concat [serpentine $out $band $away_from_ports] [serpentine $back $band $towards_ports]]
}

# The loop is opened between the two neighbours nearest to the scan ports,
# so that the long hops of a chain that spans the die run from flop to flop
# and not from a port.
proc open_loop_at_port {order port} {
  lassign $port port_x port_y
  set count [llength $order]
  set best 0
  set best_distance {}
  for {set k 0} {$k < $count} {incr k} {
    set distance 0
    foreach inst [list [lindex $order $k] [lindex $order [expr {($k - 1 + $count) % $count}]]] {
      lassign [inst_centre $inst] x y
      set distance [expr {$distance + abs($x - $port_x) + abs($y - $port_y)}]
    }
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  return [concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]]
}

proc serpentine {entries band direction} {
  set rows {}
  foreach entry $entries {
    lassign $entry inst x y
    dict lappend rows [expr {$y / $band}] [list $inst $x]
  }
  set order {}
  set flip 0
  foreach key [lsort -integer -$direction [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 0]
    }
    set flip [expr {!$flip}]
  }
  return $order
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
# over its chains by position, west to east.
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
    foreach chain $chains {
      lassign $chain index chain_clock
      if {$chain_clock eq $clock} {
        lappend indexes $index
      }
    }
    if {![llength $indexes]} {
      close $out
      error "no chain for the flops of clock '$clock'"
    }
    set flops [lsort -command compare_x [dict get $by_clock $clock]]
    set count [llength $indexes]
    set total [llength $flops]
    set avoid [synchronizer_first_stages $flops]
    for {set i 0} {$i < $count} {incr i} {
      set index [lindex $indexes $i]
      set first [expr {$i * $total / $count}]
      set last [expr {($i + 1) * $total / $count - 1}]
      set group [lrange $flops $first $last]
      set port [bterm_centre [[block] findBTerm "scan_in\[$index\]"]]
      set order [open_loop_at_port [loop_order $group [lindex $port 1]] $port]
      set order [end_on_ordinary_flop $order $avoid]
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
      puts "scan chain $index ($clock): [llength $order] flops"
      incr stitched [llength $order]
    }
  }
  close $out
  return $stitched
}

proc compare_x {a b} {
  return [expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}]
}

proc end_on_ordinary_flop {order avoid} {
  set last [lindex $order end]
  if {[$last getName] ni $avoid} {
    return $order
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
