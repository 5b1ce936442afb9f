# Hand-off abstracts and timing views, read back in OpenROAD

set views $::env(VIEWS)
set failures 0
proc result {ok text} {
  puts "[expr {$ok ? {pass} : {FAIL}}]  $text"
  if {!$ok} {
    incr ::failures
  }
}

# Abstracts
foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
read_lef $views/quadrant.lef
read_lef $views/beatrice.lef
set db [ord::get_db]
set masters {}
foreach level {quadrant beatrice} {
  set master [$db findMaster $level]
  result [expr {$master ne "NULL"}] "LEF $level: master read"
  dict set masters $level $master
}

# Signal pins of a master's or a block's terminals as {name {direction shapes}}
proc signal_pins {terms pins_of boxes_of} {
  set pins {}
  foreach term $terms {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach pin [$term $pins_of] {
      foreach box [$pin $boxes_of] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$term getName] [list [$term getIoType] [lsort $shapes]]
  }
  return $pins
}

proc lef_pins {master} {
  return [signal_pins [$master getMTerms] getMPins getGeometry]
}

# The top's LEF against its final DEF: outline, and every pin's direction,
# layer and shape
read_def $::env(TOP_DEF)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set master [dict get $masters beatrice]
result [expr {[$die dx] == [$master getWidth] && [$die dy] == [$master getHeight]}] \
  [format "LEF beatrice: outline %.2f x %.2f um, DEF %.2f x %.2f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
set lef [lef_pins $master]
set def [signal_pins [$block getBTerms] getBPins getBoxes]
set differ {}
foreach name [lsort -unique [concat [dict keys $lef] [dict keys $def]]] {
  if {![dict exists $lef $name] || ![dict exists $def $name] || [dict get $lef $name] ne [dict get $def $name]} {
    lappend differ $name
  }
}
result [expr {![llength $differ]}] "LEF beatrice: [dict size $lef] signal pins, DEF [dict size $def],\
  [llength $differ] differ in direction, layer or shape [lrange $differ 0 4]"

# Supply pins on TopMetal1
foreach level {quadrant beatrice} {
  set straps {}
  foreach mterm [[dict get $masters $level] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr count
        }
      }
    }
    lappend straps "[$mterm getName] $count"
  }
  result [expr {[llength $straps] == 2}] "LEF $level: supply pins on TopMetal1, shapes [join $straps {, }]"
}

# Each corner's Liberty against the LEF of its level
foreach level {quadrant beatrice} {
  set lef [lef_pins [dict get $masters $level]]
  foreach corner {slow typical fast} {
    # Each view names its library after its level and corner.
    read_liberty $views/$level.$corner.lib
    set library ${level}_$corner
    set cell [get_lib_cells -quiet $library/$level]
    if {![llength $cell]} {
      result 0 "Liberty $level $corner: no cell $level in library $library"
      continue
    }
    set bad {}
    set count 0
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[llength [get_lib_pins -quiet $library/$level/$name\[*\]]]} {
        continue
      }
      incr count
      set direction [string toupper [get_property $pin direction]]
      if {![dict exists $lef $name] || [lindex [dict get $lef $name] 0] ne $direction} {
        lappend bad $name
      }
    }
    set missing [expr {[dict size $lef] - ($count - [llength $bad])}]
    result [expr {![llength $bad] && !$missing}] \
      "Liberty $level $corner: $count pins, [llength $bad] not in the LEF or of another direction,\
      $missing LEF pins missing [lrange $bad 0 4]"
  }
}

puts "read-views: $failures failed"
exit [expr {$failures ? 1 : 0}]
