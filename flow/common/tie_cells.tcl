# Tie cells clustered by location

# The placement and repair hang the two tie nets of synthesis on about
# 1,000 buffers and inverters at each level, one net 3.3 mm across at the top.
# Once the cells are legal, each constant gets one tie cell for every
# cluster of at most tie_fanout loads within tie_span um. Built before
# legalization, such a cluster of the top's output flops ended 500 um apart.
# Tie cells and nets are dont_touch, which keeps later repairs off them.
set tie_fanout 8
set tie_span 100
set tie_masters {1 sg13g2_tiehi 0 sg13g2_tielo}

# Splits points {x y item} across their longer side until no part holds
# more than size points or spans more than span (um, half perimeter). The
# points are shared out so that the part count stays at its least.
proc split_for_ties {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= [um $span])} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {$count * ($parts / 2) / $parts}]
  return [concat [split_for_ties [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
                 [split_for_ties [lrange $sorted $first end] $size $span]]
}

proc tie_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "no output on [$master getName]"
}

# Buffers and inverters behind a tie net, and its loads as {iterm inverted}.
# The timing-driven placement buffers tie nets with trees of inverters too,
# so each load keeps the count of inversions on its way.
proc tie_tree {net} {
  set cells {}
  set loads {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName] -> kind]} {
        lappend loads [list $iterm $inverted]
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
        }
      }
    }
  }
  return [list $cells $loads]
}

proc build_tie_cells {} {
  global tie_fanout tie_span tie_masters

  # Present ties and the trees below them, with their loads by constant
  set values {}
  dict for {value name} $tie_masters {
    dict set values $name $value
  }
  set loads {0 {} 1 {}}
  set removed_ties 0
  set removed_cells 0
  set kept 0
  set ties {}
  foreach inst [[block] getInsts] {
    if {[dict exists $values [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach inst $ties {
    set master [$inst getMaster]
    set value [dict get $values [$master getName]]
    set net [[$inst findITerm [tie_output $master]] getNet]
    if {$net eq "NULL"} {
      odb::dbInst_destroy $inst
      incr removed_ties
      continue
    }
    lassign [tie_tree $net] cells tree_loads
    set nets [list $net]
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }

    # A tie that reaches a port or a held net stays as it is
    set whole 1
    foreach tree_net $nets {
      if {[llength [$tree_net getBTerms]] || [$tree_net isDoNotTouch]} {
        set whole 0
      }
    }
    if {!$whole} {
      incr kept
      continue
    }

    foreach load $tree_loads {
      lassign $load iterm inverted
      $iterm disconnect
      dict lappend loads [expr {$value ^ $inverted}] [concat [iterm_centre $iterm] [list $iterm]]
    }
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    odb::dbInst_destroy $inst
    foreach tree_net $nets {
      odb::dbNet_destroy $tree_net
    }
    incr removed_ties
    incr removed_cells [llength $cells]
  }

  # One tie cell for each cluster, amid its loads
  set added {}
  dict for {value points} $loads {
    if {![llength $points]} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $tie_masters $value]]
    set output [tie_output $master]
    set level [expr {$value ? "hi" : "lo"}]
    foreach cluster [split_for_ties $points $tie_fanout $tie_span] {
      set name tie_${level}_[dict size $added]
      set tie [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] ${name}_net]
      [$tie findITerm $output] connect $net
      foreach point $cluster {
        [lindex $point 2] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
      $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      dict set added $name 1
    }
  }
  global_connect

  # Only the tie cells move into legal sites, so that the repeaters aligned
  # with the partition pins and the fixed tree cells stay where the steps
  # before put them.
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set count [expr {[llength [dict get $loads 0]] + [llength [dict get $loads 1]]}]
  puts "tie cells removed: $removed_ties with $removed_cells buffers and inverters below them, kept: $kept"
  puts "tie cells added: [dict size $added] for $count loads, at most $tie_fanout each within $tie_span um"
}
