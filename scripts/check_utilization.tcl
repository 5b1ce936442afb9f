# Utilization of a level's rows, and at the top the channels between the partitions
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl

set design $::env(DESIGN)
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "quadrant"}]
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 66.0}]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 40.0}]
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc cannot_run {text} {
  note "check-utilization $::design: CANNOT RUN, $text"
  close $::report
  exit 2
}

set layout $::env(DB)
if {![file readable $layout]} {
  cannot_run "$layout is missing"
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}] {
    read_lef $lef
  }
  read_def $layout
}
if {[[block] getName] ne $design} {
  cannot_run "$layout holds [[block] getName], not $design"
}
note "check-utilization $design on $layout"

# A miss that signoff/pending lists under utilization-CONFIG-ITEM is open, not failed
set name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $design}]
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    lappend pending [lindex $line 0]
  }
  close $handle
}

set failures 0
set open_items 0
proc result {item ok text} {
  set key "utilization-$::name-$item"
  if {$ok} {
    note "check-utilization $::design $item: $text: pass"
  } elseif {$key in $::pending} {
    note "check-utilization $::design $item: $text: open ($key listed in signoff/pending)"
    incr ::open_items
  } else {
    note "check-utilization $::design $item: $text: FAIL"
    incr ::failures
  }
}

# Cell area
# Fill and decap cells (class CORE SPACER) do not count. Logic, buffers, clock buffers, ties
# and antenna diodes do, and each padded master brings its padding on both sides.
set masters [padded_masters]
set padding_area [expr {2.0 * $padding_sites * [um $site_width] * [um $row_height]}]
set cell_area 0.0
set padded_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set padded_area [expr {$padded_area + $area + ([$master getName] in $masters ? $padding_area : 0)}]
  incr cells
}

# Row area
# Rows under a hard placement blockage are kept for wiring, not logic.
set blocked {}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blocked [$blockage getBBox]
  }
}
set row_area 0.0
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
if {!$cells || $row_area <= 0} {
  cannot_run "$cells standard cells on [format %.0f [expr {$row_area / [um 1] / [um 1]}]] um2 of rows"
}

set um2 [expr {double([um 1]) * [um 1]}]
set utilization [expr {100.0 * $padded_area / $row_area}]
set text [format "%.1f%% with padding (%.1f%% without)" $utilization [expr {100.0 * $cell_area / $row_area}]]
append text [format ", %d cells of %.0f um2 and %.0f um2 with padding" $cells [expr {$cell_area / $um2}] \
  [expr {$padded_area / $um2}]]
append text [format " on %.0f um2 of rows, limit %.1f%% or more" [expr {$row_area / $um2}] $utilization_limit]
result utilization [expr {$utilization >= $utilization_limit}] $text

# Channels between the partitions
# Two partitions that overlap in y and have no other partition between them face each other
# across a column channel, and two that overlap in x across a row channel.
if {$design ne $partition} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $boxes] < 2} {
    cannot_run "[dict size $boxes] instances of $partition"
  }
  set names [lsort [dict keys $boxes]]
  set channels {}
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      if {min($ay1, $by1) > max($ay0, $by0)} {
        set kind column
        set low [expr {min($ax1, $bx1)}]
        set high [expr {max($ax0, $bx0)}]
        set across 0
      } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
        set kind row
        set low [expr {min($ay1, $by1)}]
        set high [expr {max($ay0, $by0)}]
        set across 1
      } else {
        continue
      }
      set between 0
      foreach other $names {
        if {$other in [list $first $second]} {
          continue
        }
        set edges [dict get $boxes $other]
        if {[lindex $edges $across] >= $low && [lindex $edges [expr {$across + 2}]] <= $high} {
          set between 1
        }
      }
      if {!$between} {
        lappend channels [list $kind $first $second [expr {($high - $low) / double([um 1])}]]
      }
    }
  }
  if {![llength $channels]} {
    cannot_run "no two partitions face each other"
  }
  foreach channel [lsort -index 0 $channels] {
    lassign $channel kind first second width
    result "channel $first $second" [expr {$width >= 0 && $width <= $channel_limit}] \
      [format "%s channel %.2f um wide, limit %.2f um" $kind $width $channel_limit]
  }
}

note "check-utilization $design: [expr {$failures ? "FAIL ($failures)" : ($open_items ? "OPEN ($open_items)" : "PASS")}]"
close $report
exit [expr {$failures ? 1 : 0}]
