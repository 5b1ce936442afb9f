# Buffer trees for reset nets, clustered by location

# Buffers on the tree of a net, as the repair left them, and the loads behind
# them. Hold cells count as buffers here.
proc buffer_tree_of {net} {
  global tree_buffer_pattern
  set buffers {}
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $tree_buffer_pattern [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads]
}

# Removes the buffers behind a net and joins their loads to it
proc strip_buffer_tree {net} {
  lassign [buffer_tree_of $net] buffers loads
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  puts "buffers removed from [$net getName]: [llength $buffers], loads: [llength $loads]"
  return $loads
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits points {x y item} in halves across their longer side until no part
# holds more than size
proc split_by_location {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_by_location [lrange $sorted $half end] $size]]
}

# The buffer for a group, by the half perimeter of the box round it and its
# driver
proc tree_buffer_for {points} {
  global tree_buffer_sizes
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  foreach {limit master} $tree_buffer_sizes {
    if {$span <= $limit} {
      return $master
    }
  }
  return [lindex $tree_buffer_sizes end]
}

# Point at distance t along the path from x y to x1 y1 that runs along the
# rows first and then across them
proc along_path {x y x1 y1 t} {
  set dx [expr {abs($x1 - $x)}]
  if {$t <= $dx} {
    return [list [expr {$x1 >= $x ? $x + $t : $x - $t}] $y]
  }
  set t [expr {$t - $dx}]
  return [list $x1 [expr {$y1 >= $y ? $y + $t : $y - $t}]]
}

# One buffer of the tree, centred at x y and driving the given input pins.
# A pin farther than tree_repeater_distance gets a chain of repeaters of its
# own, evenly spaced on the path to it, because an unbuffered wire of 1 mm
# takes about 0.2 ns and its slew grows with the square of its length. The
# path runs along the rows first, which at the top keeps the repeaters in the
# channel between the partition rows and off the partitions.
proc add_tree_buffer {name master_name x y loads} {
  global tree_repeater_distance tree_repeater tree_cells
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  set limit [um $tree_repeater_distance]
  set index 0
  foreach iterm $loads {
    $iterm disconnect
    lassign [iterm_centre $iterm] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set count [expr {($distance + $limit - 1) / $limit - 1}]
    set target $iterm
    for {set step $count} {$step >= 1} {incr step -1} {
      lassign [along_path $x $y $load_x $load_y [expr {$distance * $step / ($count + 1)}]] repeater_x repeater_y
      set repeater [add_tree_buffer ${name}_repeater_${index}_$step $tree_repeater $repeater_x $repeater_y \
        [list $target]]
      set target [$repeater findITerm A]
    }
    $target connect $net
    incr index
  }
  return $inst
}

# Builds a tree from the loads up. Each level groups the pins below it by
# location, at most tree_fanout to a buffer placed at their centre. The root
# buffer stands at x y, next to the driver, so that the driver's own wire
# stays short. Every cell made is added to tree_cells.
proc build_buffer_tree {net loads prefix x y} {
  global tree_fanout tree_cells
  set first [llength $tree_cells]
  set points [lmap iterm $loads {concat [iterm_centre $iterm] [list $iterm]}]
  set level 0
  while {[llength $points] > $tree_fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $points $tree_fanout] {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set master [tree_buffer_for [concat $group [list [list $centre_x $centre_y]]]]
      set inst [add_tree_buffer ${prefix}_${level}_$index $master $centre_x $centre_y \
        [lmap point $group {lindex $point 2}]]
      lappend next [list $centre_x $centre_y [$inst findITerm A]]
      incr index
    }
    set points $next
    incr level
  }
  set master [tree_buffer_for [concat $points [list [list $x $y]]]]
  set root [add_tree_buffer ${prefix}_root $master $x $y [lmap point $points {lindex $point 2}]]
  [$root findITerm A] connect $net
  puts "buffer tree $prefix: [llength $loads] loads, [expr {[llength $tree_cells] - $first}] buffers,\
    [expr {$level + 1}] levels"
  return $root
}

# Puts a cell on a free row site near x y and fixes it there. Rows are tried
# nearest first, against the cells that this has fixed before.
proc fix_on_row {inst x y} {
  global fixed_boxes
  if {![info exists fixed_boxes]} {
    set fixed_boxes {}
  }
  set master [$inst getMaster]
  set width [$master getWidth]
  set candidates {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$x - $width / 2 < [$box xMin] || $x + $width / 2 > [$box xMax]} {
      continue
    }
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set gap [um 2]
  foreach shift {0 1 2 3 4 5 6 7 8} {
    foreach candidate [lsort -integer -index 0 $candidates] {
      set row [lindex $candidate 1]
      set box [$row getBBox]
      set step [[$row getSite] getWidth]
      set left [expr {[$box xMin] + (($x - $width / 2 + $shift * ($width + $gap) - [$box xMin]) / $step) * $step}]
      if {$left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $fixed_boxes {
        lassign $other other_y other_left other_right
        if {$other_y == [$box yMin] && $left < $other_right + $gap && $left + $width + $gap > $other_left} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend fixed_boxes [list [$box yMin] $left [expr {$left + $width}]]
        return
      }
    }
  }
  error "no free row site for [$inst getName] near [to_um $x] [to_um $y]"
}

# Keeps a tree out of repair: every buffer, and every net that a buffer
# drives. The repair would otherwise resize the tree's buffers down and
# string its long wires with small ones again.
proc hold_buffer_tree {buffers} {
  set names {}
  foreach inst $buffers {
    lappend names [$inst getName] [[[$inst findITerm X] getNet] getName]
  }
  set_dont_touch $names
  puts "tree cells and nets kept from repair: [llength $names]"
}

# Placement blockages of the channel between the partition rows, which may
# stand in pieces round the cells fixed in it
proc row_channel_blockages {} {
  set south [[[block] findInst u_quad2] getBBox]
  set north [[[block] findInst u_quad0] getBBox]
  set found {}
  foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin]} {
      lappend found $blockage
    }
  }
  return $found
}

# Box round some blockages, in database units
proc blockages_box {blockages} {
  set boxes [lmap blockage $blockages {$blockage getBBox}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
               [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# Blocks a box for placement except under the fixed cells inside it, which
# keep 1 um clear on each side. Only the rows that such a cell stands on are
# left open beside it. With whole columns left open, the legalizer filled
# them with the repair's buffers from over the partitions, and their wires
# then ran along the channel. Movable cells that global placement left in
# the box are not spared, so that legalization still moves them out.
proc block_around_cells {x0 y0 x1 y1} {
  set cells {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1
        && [$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend cells [list [expr {[$box xMin] - [um 1]}] [expr {[$box xMax] + [um 1]}] [$box yMin] [$box yMax]]
    }
  }

  # Columns of overlapping cells
  set columns {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell left right
    if {[llength $columns] && $left <= [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
      lset columns end 2 [concat [lindex $columns end 2] [list $cell]]
    } else {
      lappend columns [list $left $right [list $cell]]
    }
  }

  set start $x0
  foreach column $columns {
    lassign $column left right members
    if {$left > $start} {
      create_blockage -region [list [to_um $start] [to_um $y0] [to_um $left] [to_um $y1]]
    }
    set low $y0
    foreach cell [lsort -integer -index 2 $members] {
      if {[lindex $cell 2] > $low} {
        create_blockage -region [list [to_um $left] [to_um $low] [to_um $right] [to_um [lindex $cell 2]]]
      }
      set low [expr {max($low, [lindex $cell 3])}]
    }
    if {$low < $y1} {
      create_blockage -region [list [to_um $left] [to_um $low] [to_um $right] [to_um $y1]]
    }
    set start [expr {max($start, $right)}]
  }
  if {$start < $x1} {
    create_blockage -region [list [to_um $start] [to_um $y0] [to_um $x1] [to_um $y1]]
  }
  return [llength $cells]
}

# Hands a held tree back to the antenna repair once no repair that could
# resize it is left. Names are matched against pattern.
proc release_buffer_trees {pattern} {
  set count 0
  foreach object [concat [[block] getInsts] [[block] getNets]] {
    if {[$object isDoNotTouch] && [string match $pattern [$object getName]]} {
      $object setDoNotTouch 0
      incr count
    }
  }
  puts "tree cells and nets released for the antenna repair: $count"
}
