# Clock trunk: the clock nets that reach no register or macro clock pin

proc clock_trunk_nets {} {
  global clock_gate_masters
  set trunk {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && [$master getName] ni $clock_gate_masters)} {
        set reaches_sink 1
        break
      }
    }
    if {!$reaches_sink} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Cells on the trunk stay where they are, so that later repairs and
# legalization leave its wires whole.
proc lock_clock_trunk {trunk_nets} {
  set locked 0
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isFixed]} {
        $inst setPlacementStatus FIRM
        incr locked
      }
    }
  }
  puts "cells locked on the clock trunk: $locked"
}

# Trunk cells against the grid's Metal4
# Metal4 supply and obstruction boxes, in columns of column_width by x
proc metal4_blockers {column_width} {
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set boxes {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $metal4} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal4} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set columns {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set column [expr {$x0 / $column_width}]} {$column <= $x1 / $column_width} {incr column} {
      dict lappend columns $column $box
    }
  }
  return $columns
}

# Metal1 shapes of one pin, placed as the instance is, shifted by dx
proc pin_shapes {iterm dx} {
  set metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set transform [[$iterm getInst] getTransform]
  set rect [odb::Rect]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1} {
        continue
      }
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [expr {[$rect xMin] + $dx}] [$rect yMin] [expr {[$rect xMax] + $dx}] [$rect yMax]]
    }
  }
  return $shapes
}

# A pin is open when a Metal4 track crosses one of its shapes and no supply
# shape or obstruction on Metal4 comes within clearance of that track beside
# the pin, so that the router can stack its vias straight up to Metal4. The
# open tracks are given as {x y0 y1}, with the span of the shape.
proc open_tracks {shapes columns column_width origin pitch clearance} {
  set inset [um 0.1]
  set reach [um 1.0]
  set tracks {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set first [expr {($x0 + $inset - $origin + $pitch - 1) / $pitch}]
    for {set x [expr {$origin + $first * $pitch}]} {$x <= $x1 - $inset} {incr x $pitch} {
      set clear 1
      set column [expr {$x / $column_width}]
      if {[dict exists $columns $column]} {
        foreach box [dict get $columns $column] {
          lassign $box bx0 by0 bx1 by1
          if {$by1 < $y0 - $reach || $by0 > $y1 + $reach} {
            continue
          }
          if {$x + $clearance > $bx0 && $x - $clearance < $bx1} {
            set clear 0
            break
          }
        }
      }
      if {$clear} {
        lappend tracks [list $x $y0 $y1]
      }
    }
  }
  return $tracks
}

proc pin_open {shapes columns column_width origin pitch clearance} {
  expr {[llength [open_tracks $shapes $columns $column_width $origin $pitch $clearance]] > 0}
}

# Grid Metal4 and the Metal4 tracks, as {columns column_width origin pitch clearance}
proc trunk_track_grid {} {
  global site_width
  set column_width [um 10]
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer Metal4]]
  set origin 0
  set pitch [um $site_width]
  if {$grid ne "NULL" && [$grid getNumGridPatternsX] > 0} {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  return [list [metal4_blockers $column_width] $column_width $origin $pitch [um 0.45]]
}

# Trunk pins of standard cells, by cell
proc trunk_pins_by_cell {trunk_nets} {
  set trunk_pins {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict lappend trunk_pins [$iterm getInst] $iterm
      }
    }
  }
  return $trunk_pins
}

# Left and right end of the row that holds a cell. Rows beside a memory start
# or end at its halo, well inside the core.
proc row_limits {box} {
  foreach row [[block] getRows] {
    set span [$row getBBox]
    if {[$span yMin] == [$box yMin] && [$span xMin] <= [$box xMin] && [$span xMax] >= [$box xMax]} {
      return [list [$span xMin] [$span xMax]]
    }
  }
  set core [[block] getCoreArea]
  return [list [$core xMin] [$core xMax]]
}

# Metal4 tracks held by trunk pins and stubs, as x -> list of {y0 y1 net owner}
# The track that a trunk pin stacks up to is held against every other trunk
# net for a row above and below the pin. Two clock gates in adjacent rows
# with their outputs on one track left the lower gate's net no way up but
# through the upper gate's via stack, and the two nets stayed shorted.
proc track_taken {claims x y0 y1 net owners reach} {
  if {![dict exists $claims $x]} {
    return 0
  }
  foreach claim [dict get $claims $x] {
    lassign $claim claim_y0 claim_y1 claim_net owner
    if {$claim_net eq $net || $owner in $owners} {
      continue
    }
    if {$y0 - $reach < $claim_y1 && $y1 + $reach > $claim_y0} {
      return 1
    }
  }
  return 0
}

# Open track of a pin that no other trunk net holds, nearest x = near if
# given, as {x y0 y1}, or empty
proc free_track {iterm dx owners claims grid reach {near ""}} {
  lassign $grid columns column_width origin pitch clearance
  set best ""
  foreach track [open_tracks [pin_shapes $iterm $dx] $columns $column_width $origin $pitch $clearance] {
    lassign $track x y0 y1
    if {[track_taken $claims $x $y0 $y1 [$iterm getNet] $owners $reach]} {
      continue
    }
    if {$near eq ""} {
      return $track
    }
    if {$best eq "" || abs($x - $near) < abs([lindex $best 0] - $near)} {
      set best $track
    }
  }
  return $best
}

# Free tracks of a cell's trunk pins, one a pin, empty where a pin has none
proc cell_tracks {iterms dx claims grid reach} {
  lmap iterm $iterms {free_track $iterm $dx $iterms $claims $grid $reach}
}

proc add_claims {claims iterms tracks} {
  foreach iterm $iterms track $tracks {
    if {$track ne ""} {
      lassign $track x y0 y1
      dict lappend claims $x [list $y0 $y1 [$iterm getNet] $iterm]
    }
  }
  return $claims
}

proc release_claims {claims owners} {
  dict for {x held} $claims {
    set kept {}
    foreach claim $held {
      if {[lindex $claim 3] ni $owners} {
        lappend kept $claim
      }
    }
    dict set claims $x $kept
  }
  return $claims
}

proc trunk_claims {trunk_pins grid reach} {
  set claims {}
  dict for {inst iterms} $trunk_pins {
    set claims [add_claims $claims $iterms [cell_tracks $iterms 0 $claims $grid $reach]]
  }
  return $claims
}

# Boxes of the cells that the legalizer may not move, by row
proc fixed_cells_by_row {} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      dict lappend rows macro [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Fixed cells of a cell's row, less the cell itself where an earlier move
# already made it FIRM
proc row_neighbours {rows inst} {
  set box [$inst getBBox]
  set neighbours [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    set own [lsearch -exact $neighbours [list [$box xMin] [$box xMax]]]
    if {$own >= 0} {
      set neighbours [lreplace $neighbours $own $own]
    }
  }
  return $neighbours
}

# A shift by dx keeps the cell on its row, clear of the fixed cells by the
# padding and off the memories
proc shift_fits {inst dx neighbours macros gap} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] + $dx}]
  set x1 [expr {[$box xMax] + $dx}]
  lassign [row_limits $box] left right
  if {$x0 < $left || $x1 > $right} {
    return 0
  }
  foreach span $neighbours {
    lassign $span span_left span_right
    if {$x0 - $gap < $span_right && $x1 + $gap > $span_left} {
      return 0
    }
  }
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && [$box yMin] < $my1 && [$box yMax] > $my0} {
      return 0
    }
  }
  return 1
}

proc shift_cell {inst dx} {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus FIRM
}

# A trunk cell with a pin under a Metal4 supply shape, or on a track that
# another trunk net's pin holds, moves along its row by the fewest sites that
# give every trunk pin it has a track of its own. It is then held FIRM, and
# the legalizer moves the cells it now overlaps.
proc open_trunk_pins {trunk_nets} {
  global site_width padding_sites row_height
  set grid [trunk_track_grid]
  set reach [um $row_height]
  set site [um $site_width]
  set gap [um [expr {$padding_sites * $site_width}]]
  set trunk_pins [trunk_pins_by_cell $trunk_nets]
  set claims [trunk_claims $trunk_pins $grid $reach]

  set rows [fixed_cells_by_row]
  set macros [expr {[dict exists $rows macro] ? [dict get $rows macro] : {}}]
  set under_supply 0
  set on_taken_track 0
  set moved 0
  set stuck {}
  dict for {inst iterms} $trunk_pins {
    set claims [release_claims $claims $iterms]
    set tracks [cell_tracks $iterms 0 $claims $grid $reach]
    if {"" ni $tracks} {
      set claims [add_claims $claims $iterms $tracks]
      continue
    }
    lassign $grid columns column_width origin pitch clearance
    set supply_only 1
    foreach iterm $iterms {
      if {![pin_open [pin_shapes $iterm 0] $columns $column_width $origin $pitch $clearance]} {
        set supply_only 0
      }
    }
    if {$supply_only} {
      incr on_taken_track
    } else {
      incr under_supply
    }
    if {[$inst getPlacementStatus] in {LOCKED FIXED COVER}} {
      lappend stuck [$inst getName]
      set claims [add_claims $claims $iterms $tracks]
      continue
    }
    set neighbours [row_neighbours $rows $inst]
    set found ""
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set dx [expr {$step * $site}]
      if {![shift_fits $inst $dx $neighbours $macros $gap]} {
        continue
      }
      set shifted [cell_tracks $iterms $dx $claims $grid $reach]
      if {"" ni $shifted} {
        set found $dx
        set tracks $shifted
        break
      }
    }
    set claims [add_claims $claims $iterms $tracks]
    if {$found eq ""} {
      lappend stuck [$inst getName]
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] + $found}] [expr {[$box xMax] + $found}]]
    shift_cell $inst $found
    incr moved
  }
  puts "trunk cells with a pin under Metal4 supply: $under_supply, on another trunk net's track: $on_taken_track, moved: $moved"
  if {[llength $stuck]} {
    puts "trunk cells left in place, no open site within 10: [join $stuck {, }]"
  }
  return $moved
}

# Stubs in the corridor
# Inside the corridor the trunk has no horizontal layer but the Metal5
# bands, so a short net from a clock gate to its root buffer two rows away
# ran east or west on Metal4 against its direction and met the vertical
# Metal4 of other trunk nets, which it could only cross on Metal3. Such a
# buffer moves along its row until its input pin lies under the gate's output
# track, or the nearest free track to it, and the stub runs straight down.
# The drivers must already stand where open_trunk_pins put them, and the
# straight stub holds its track against the other trunk nets.
proc align_trunk_stubs {trunk_nets y_limit} {
  global site_width padding_sites row_height
  set grid [trunk_track_grid]
  lassign $grid columns column_width origin pitch clearance
  set reach [um $row_height]
  set site [um $site_width]
  set gap [um [expr {$padding_sites * $site_width}]]
  set limit [um $y_limit]
  set trunk_pins [trunk_pins_by_cell $trunk_nets]
  set claims [trunk_claims $trunk_pins $grid $reach]
  set rows [fixed_cells_by_row]
  set macros [expr {[dict exists $rows macro] ? [dict get $rows macro] : {}}]
  set aligned 0
  foreach net $trunk_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set source [$driver getBBox]
    set target [$load getBBox]
    if {[$source yMax] > $limit || [$target yMax] > $limit} {
      continue
    }
    set track [lindex [free_track $driver 0 [dict get $trunk_pins [$driver getInst]] $claims $grid $reach] 0]
    if {$track eq ""} {
      set track [expr {$origin + (([$source xMin] + [$source xMax]) / 2 - $origin + $pitch / 2) / $pitch * $pitch}]
    }
    set centre [expr {([$target xMin] + [$target xMax]) / 2}]
    if {abs($track - $centre) <= $pitch} {
      continue
    }

    set iterms [dict get $trunk_pins $inst]
    set claims [release_claims $claims $iterms]
    set tracks [cell_tracks $iterms 0 $claims $grid $reach]
    set neighbours [row_neighbours $rows $inst]
    set stub_y0 [expr {min([$source yMin], [$target yMin])}]
    set stub_y1 [expr {max([$source yMax], [$target yMax])}]
    set wanted [expr {round(double($track - $centre) / $site)}]
    set found ""
    foreach step {0 1 -1 2 -2 3 -3} {
      set dx [expr {($wanted + $step) * $site}]
      if {![shift_fits $inst $dx $neighbours $macros $gap]} {
        continue
      }
      set shifted [cell_tracks $iterms $dx $claims $grid $reach]
      if {"" in $shifted} {
        continue
      }
      set input [free_track $load $dx $iterms $claims $grid $reach $track]
      if {[lindex $input 0] == $track && [track_taken $claims $track $stub_y0 $stub_y1 $net $iterms 0]} {
        continue
      }
      lset shifted [lsearch -exact $iterms $load] $input
      set found $dx
      set tracks $shifted
      break
    }
    set claims [add_claims $claims $iterms $tracks]
    if {$found eq ""} {
      continue
    }
    if {[lindex $input 0] == $track} {
      dict lappend claims $track [list $stub_y0 $stub_y1 $net stub]
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [expr {[$box xMin] + $found}] [expr {[$box xMax] + $found}]]
    shift_cell $inst $found
    incr aligned
  }
  puts "trunk buffers aligned under their driver in the corridor: $aligned"
  return $aligned
}

# Trunk wire below Metal4 that lies more than pin_reach from every pin of its
# net, as {net layer x0 y0 x1 y1}
proc trunk_low_wires {trunk_nets pin_reach} {
  set reach [um $pin_reach]
  set found {}
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal2 Metal3}} {
        continue
      }
      set inside 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {[$shape xMin] >= $px0 && [$shape yMin] >= $py0 && [$shape xMax] <= $px1 && [$shape yMax] <= $py1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend found [list $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# Nets named in a router violation report, with every net of the given ones
# that has a pin within reach (um) of a violation
proc report_nets {report_file {nets_around {}} {reach 0}} {
  set nets {}
  if {![file readable $report_file]} {
    return $nets
  }
  set file [open $report_file]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  set reach [um $reach]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set x0 [expr {[um $x0] - $reach}]
    set y0 [expr {[um $y0] - $reach}]
    set x1 [expr {[um $x1] + $reach}]
    set y1 [expr {[um $y1] + $reach}]
    foreach net $nets_around {
      if {$net in $nets} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Wire of a net as a list of paths {layer type rule ops}, where each op is
# {POINT x y}, {POINT x y ext}, {VIA via}, {TECH_VIA via}, {RECT x0 y0 x1 y1},
# {ITERM iterm} or {BTERM bterm}. A wire with junctions, shorts or virtual
# wires is not read, and the result is empty.
proc read_wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [$decoder getLayer] [$decoder getWireType] "" {}]
      }
      4 {
        lset path 3 [concat [lindex $path 3] [list [concat POINT [$decoder getPoint]]]]
      }
      5 {
        lset path 3 [concat [lindex $path 3] [list [concat POINT [$decoder getPoint_ext]]]]
      }
      6 {
        lset path 3 [concat [lindex $path 3] [list [list VIA [$decoder getVia]]]]
      }
      7 {
        lset path 3 [concat [lindex $path 3] [list [list TECH_VIA [$decoder getTechVia]]]]
      }
      8 {
        lset path 3 [concat [lindex $path 3] [list [concat RECT [$decoder getRect]]]]
      }
      9 {
        lset path 3 [concat [lindex $path 3] [list [list ITERM [$decoder getITerm]]]]
      }
      10 {
        lset path 3 [concat [lindex $path 3] [list [list BTERM [$decoder getBTerm]]]]
      }
      11 {
        lset path 2 [$decoder getRule]
      }
      12 {
        break
      }
      default {
        return {}
      }
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc write_wire_paths {net paths} {
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer type rule ops
    if {$rule eq ""} {
      $encoder newPath $layer $type
    } else {
      $encoder newPath $layer $type $rule
    }
    foreach op $ops {
      set args [lrange $op 1 end]
      switch [lindex $op 0] {
        POINT {$encoder addPoint {*}$args}
        VIA {$encoder addVia {*}$args}
        TECH_VIA {$encoder addTechVia {*}$args}
        RECT {$encoder addRect {*}$args}
        ITERM {$encoder addITerm {*}$args}
        BTERM {$encoder addBTerm {*}$args}
      }
    }
  }
  $encoder end
}

# Metal4 boxes of every routed trunk net, with their net, in columns by x
proc trunk_metal4_boxes {trunk_nets column_width} {
  set columns {}
  foreach net $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "Metal4" && [[$via getTopLayer] getName] ne "Metal4")} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
      for {set column [expr {[$shape xMin] / $column_width}]} {$column <= [$shape xMax] / $column_width} {incr column} {
        dict lappend columns $column $box
      }
    }
  }
  return $columns
}

proc metal4_room {x0 y0 x1 y1 net columns column_width spacing} {
  foreach group $columns {
    for {set column [expr {$x0 / $column_width}]} {$column <= $x1 / $column_width} {incr column} {
      if {![dict exists $group $column]} {
        continue
      }
      foreach box [dict get $group $column] {
        lassign $box bx0 by0 bx1 by1 owner
        if {$owner eq $net} {
          continue
        }
        if {$x0 - $spacing < $bx1 && $x1 + $spacing > $bx0 && $y0 - $spacing < $by1 && $y1 + $spacing > $by0} {
          return 0
        }
      }
    }
  }
  return 1
}

# Hops on the trunk
# Where the trunk moves over by one Metal4 track, or turns from a wrong-way
# run on Metal4 into a vertical one, the router steps across on Metal3
# between two Via3, far from any pin. Each such hop whose two vias serve
# nothing else becomes a Metal4 wire, where Metal4 has room for it beside
# the grid and the other trunk nets.
proc lift_trunk_hops {trunk_nets} {
  set column_width [um 10]
  set supply [metal4_blockers $column_width]
  set wires [trunk_metal4_boxes $trunk_nets $column_width]
  set metal3 [[[ord::get_db] getTech] findLayer Metal3]
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set half [expr {[$metal4 getWidth] / 2}]
  set spacing [um 0.24]
  set lifted 0
  set left 0
  foreach hop [trunk_low_wires $trunk_nets 1.0] {
    dict lappend by_net [lindex $hop 0] $hop
  }
  if {![info exists by_net]} {
    puts "trunk hops on Metal3: 0"
    return 0
  }
  dict for {net hops} $by_net {
    set paths [read_wire_paths [$net getWire]]
    if {![llength $paths]} {
      incr left [llength $hops]
      continue
    }

    # Wires, vias and patches on Metal3 by their points
    set uses {}
    set index 0
    foreach path $paths {
      lassign $path layer type rule ops
      set points [lmap op $ops {if {[lindex $op 0] eq "POINT"} {lrange $op 1 2} else continue}]
      set kinds [lmap op $ops {lindex $op 0}]
      if {$layer eq $metal3 || ($kinds eq {POINT TECH_VIA} && [[lindex $ops 1 1] getTopLayer] eq $metal3)} {
        foreach point $points {
          dict lappend uses $point [list $index $kinds]
        }
      }
      incr index
    }

    set drop {}
    set added {}
    set index 0
    foreach path $paths {
      lassign $path layer type rule ops
      if {$layer ne $metal3 || [lmap op $ops {lindex $op 0}] ne {POINT POINT}} {
        incr index
        continue
      }
      lassign [lrange [lindex $ops 0] 1 2] ax ay
      lassign [lrange [lindex $ops 1] 1 2] bx by
      set is_hop 0
      foreach hop $hops {
        lassign $hop owner hop_layer hx0 hy0 hx1 hy1
        if {min($ax, $bx) >= $hx0 && max($ax, $bx) <= $hx1 && min($ay, $by) >= $hy0 && max($ay, $by) <= $hy1} {
          set is_hop 1
        }
      }
      if {!$is_hop || $ay != $by} {
        incr index
        continue
      }

      # Each end holds one Via3 and at most patches besides this wire
      set removable [list $index]
      set clean 1
      foreach point [list [list $ax $ay] [list $bx $by]] {
        set vias 0
        foreach use [dict get $uses $point] {
          lassign $use other kinds
          if {$other == $index} {
            continue
          }
          set other_ops [lindex $paths $other 3]
          if {$kinds eq {POINT TECH_VIA} && [[lindex $other_ops 1 1] getBottomLayer] eq $metal3} {
            incr vias
            lappend removable $other
          } elseif {$kinds eq {POINT RECT}} {
            lappend removable $other
          } else {
            set clean 0
          }
        }
        if {$vias != 1} {
          set clean 0
        }
      }
      set x0 [expr {min($ax, $bx) - $half}]
      set x1 [expr {max($ax, $bx) + $half}]
      if {!$clean || ![metal4_room $x0 [expr {$ay - $half}] $x1 [expr {$ay + $half}] $net [list $supply $wires] $column_width $spacing]} {
        incr left
        incr index
        continue
      }
      lappend drop {*}$removable
      lappend added [list $metal4 $type "" [list [list POINT $ax $ay] [list POINT $bx $by]]]
      incr lifted
      incr index
    }
    if {![llength $added]} {
      continue
    }
    set kept {}
    set index 0
    foreach path $paths {
      if {$index ni $drop} {
        lappend kept $path
      }
      incr index
    }
    write_wire_paths $net [concat $kept $added]
  }
  puts "trunk hops on Metal3 moved to Metal4: $lifted, left: $left"
  return $left
}

# Trunk nets that cross
# Inside the corridor one trunk net can cross another only in the bands, and
# global routing plans it so. Where a buffer's loads lie on both sides of
# the Metal4 of its parent net, which runs on past the buffer to loads
# beyond, the two pin gcells of the child are neighbours, and detailed
# routing joins them by a wrong-way Metal4 run under or through the parent
# rather than by the guide's way through a band. The child is then left
# with a Metal3 hop or a short, and routing the pair again together gives
# the same result. Such pairs come from the shorts of a router report and
# from hops of one net under the Metal4 of another, as {net wall}, where net
# is the one to route again: the child of a parent, else the hop's own net,
# else the one with fewer pins.
proc trunk_driver_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}

proc trunk_crossings {trunk_nets report_file} {
  set candidates {}
  if {[file readable $report_file]} {
    set file [open $report_file]
    set text [read $file]
    close $file
    foreach {match first second} [regexp -all -inline {srcs: net:(\S+) net:(\S+)} $text] {
      set first [[block] findNet $first]
      set second [[block] findNet $second]
      if {[llength [$first getITerms]] > [llength [$second getITerms]]} {
        lappend candidates [list $second $first]
      } else {
        lappend candidates [list $first $second]
      }
    }
  }
  set column_width [um 10]
  set wires [trunk_metal4_boxes $trunk_nets $column_width]
  foreach hop [trunk_low_wires $trunk_nets 1.0] {
    lassign $hop net layer x0 y0 x1 y1
    for {set column [expr {$x0 / $column_width}]} {$column <= $x1 / $column_width} {incr column} {
      if {![dict exists $wires $column]} {
        continue
      }
      foreach box [dict get $wires $column] {
        lassign $box bx0 by0 bx1 by1 owner
        if {$owner ne $net && $bx0 < $x1 && $bx1 > $x0 && $by0 <= $y1 && $by1 >= $y0} {
          lappend candidates [list $net $owner]
        }
      }
    }
  }
  set pairs {}
  foreach candidate $candidates {
    lassign $candidate net wall
    if {"NULL" in $candidate || $net ni $trunk_nets || $wall ni $trunk_nets} {
      continue
    }
    if {[trunk_driver_net $wall] eq $net} {
      set candidate [list $wall $net]
    }
    if {[lsearch -exact -index 0 $pairs [lindex $candidate 0]] < 0} {
      lappend pairs $candidate
    }
  }
  return $pairs
}

# The net is routed again alone, with Metal2 and Metal3 blocked under the
# other net's Metal4 outside pin access, so that it keeps to its guide.
proc route_around {net wall trunk_nets report_file} {
  set margin [um 0.3]
  set pins {}
  foreach {owner reach} [list $net [um 1.0] $wall $margin] {
    foreach iterm [$owner getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set regions {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$wall getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal4"} {
      continue
    }
    set x0 [expr {[$shape xMin] - $margin}]
    set y0 [expr {[$shape yMin] - $margin}]
    set x1 [expr {[$shape xMax] + $margin}]
    set y1 [expr {[$shape yMax] + $margin}]

    # Pieces along the run, less pin access
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set pieces [list [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]]
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px1 || $x1 <= $px0 || $y0 >= $py1 || $y1 <= $py0} {
        continue
      }
      lassign [expr {$vertical ? [list $py0 $py1] : [list $px0 $px1]}] low high
      set kept {}
      foreach piece $pieces {
        lassign $piece start end
        if {$start < $low} {
          lappend kept [list $start [expr {min($end, $low)}]]
        }
        if {$end > $high} {
          lappend kept [list [expr {max($start, $high)}] $end]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$vertical} {
        lappend regions [list $x0 $start $x1 $end]
      } else {
        lappend regions [list $start $y0 $end $y1]
      }
    }
  }
  puts "trunk net [$net getName] routed again round [$wall getName], [llength $regions] pieces of its Metal4 blocked below"

  set held {}
  foreach other $trunk_nets {
    if {$other ne $net} {
      $other setSpecial
      lappend held $other
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set blockages {}
  foreach region $regions {
    foreach lower {Metal2 Metal3} {
      lappend blockages [create_obstruction -layer $lower -region [lmap value $region {to_um $value}]]
    }
  }
  global_route -critical_nets_percentage 0
  detailed_route -no_timing -droute_end_iter 16 -output_drc $report_file
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach other $held {
    $other clearSpecial
  }
}

# Trunk wire left below Metal4, and shorts
# A hop that Metal4 has no room for, such as a Metal3 run under a grid strap
# in the corridor, is blocked on Metal2 and Metal3 together with the whole
# strap that it passes under, and its net is routed again alone, together
# with every trunk net that has a pin within 6 um of a short, so that a
# crowded group of pins is routed anew as a whole, for at most the given
# rounds. New hops are lifted as above, and the last round's violations
# replace the trunk's report, which the routing stage reads.
proc finish_trunk {trunk_nets drc_report rounds {crossings 0}} {
  set reroute_report [file rootname $drc_report]_reroute.rpt
  set column_width [um 10]
  set supply [metal4_blockers $column_width]
  set blockages {}
  lift_trunk_hops $trunk_nets

  # Crossing nets, where asked
  for {set pass 1} {$pass <= $crossings} {incr pass} {
    set pairs [trunk_crossings $trunk_nets $drc_report]
    if {![llength $pairs]} {
      break
    }
    foreach pair $pairs {
      route_around {*}$pair $trunk_nets $reroute_report
    }
    lift_trunk_hops $trunk_nets
    file delete $reroute_report
    detailed_route -check_only -output_drc $reroute_report
    file copy -force $reroute_report $drc_report
  }
  set left [llength [trunk_low_wires $trunk_nets 1.0]]
  set shorted [report_nets $drc_report $trunk_nets 6]
  for {set round 1} {$round <= $rounds && ($left > 0 || [llength $shorted] > 0)} {incr round} {
    set again $shorted
    foreach hop [trunk_low_wires $trunk_nets 1.0] {
      lassign $hop net layer x0 y0 x1 y1
      if {$net ni $again} {
        lappend again $net
      }
      set margin [um 0.3]
      set regions [list [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]
      for {set column [expr {$x0 / $column_width}]} {$column <= $x1 / $column_width} {incr column} {
        if {![dict exists $supply $column]} {
          continue
        }
        foreach box [dict get $supply $column] {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 && $box ni $regions} {
            lappend regions $box
          }
        }
      }
      foreach region $regions {
        foreach lower {Metal2 Metal3} {
          lappend blockages [create_obstruction -layer $lower -region [lmap value $region {to_um $value}]]
        }
      }
    }
    puts "trunk round $round: [llength $again] nets routed again"
    set kept {}
    foreach net $trunk_nets {
      if {$net ni $again} {
        $net setSpecial
        lappend kept $net
      } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete $reroute_report
    detailed_route -no_timing -droute_end_iter 16 -output_drc $reroute_report
    foreach net $kept {
      $net clearSpecial
    }
    lift_trunk_hops $trunk_nets
    set left [llength [trunk_low_wires $trunk_nets 1.0]]
    set shorted [report_nets $reroute_report $trunk_nets 6]
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {$round > 1} {
    file copy -force $reroute_report $drc_report
  }
  puts "trunk wires below Metal4 outside pin access: $left, nets in violations: [llength $shorted]"
  return $left
}
