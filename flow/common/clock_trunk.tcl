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
