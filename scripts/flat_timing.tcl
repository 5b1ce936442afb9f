# Setup and hold of the top with every partition expanded, one mode and corner a run

set mode $::env(MODE)
set corner $::env(CORNER)
if {![info exists check_name]} {
  set check_name "flat-timing $mode $corner"
}
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "beatrice"}]
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "quadrant"}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {text} {
  puts $text
  puts $::report $text
}

# A check that cannot run fails
proc cannot_run {text} {
  note "$::check_name: CANNOT RUN, $text"
  close $::report
  exit 2
}

set inputs [list LIBERTY TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC]
foreach name $inputs {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not given"
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      cannot_run "$name $file is missing"
    }
  }
}
note "$check_name of $top"
foreach name $inputs {
  note [format "  %-18s %s" $name [join $::env($name) " "]]
}

# Netlists
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top

set instances [get_cells -filter "ref_name == $partition"]
if {![llength $instances]} {
  cannot_run "$top holds no instance of $partition"
}
note "  partitions         [lmap inst $instances {get_full_name $inst}]"

# Parasitics
# Sign-off writes a flat layout's SPEF with a divider of its own when names hold slashes. The
# reader here keeps one divider, so such a file is refused rather than read half annotated.
# A SPEF extracted at nominal RC is brought to the corner through its capacitance unit, which is
# how sign-off derives its maximum and minimum RC.
proc corner_spef {file scale level} {
  set source [open $file]
  set header {}
  set divider /
  set unit ""
  while {[gets $source line] >= 0} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
    }
    lappend header $line
    if {$unit ne "" || [string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  if {$divider ne "/" || $unit eq "" || $scale == 1.0} {
    close $source
  }
  if {$divider ne "/"} {
    cannot_run "$file uses the divider '$divider'"
  }
  if {$unit eq ""} {
    cannot_run "$file has no capacitance unit"
  }
  if {$scale == 1.0} {
    return $file
  }
  set copy [file join [file dirname $::report_file] $level.$::corner.spef]
  set target [open $copy w]
  puts $target [join $header "\n"]
  fcopy $source $target
  close $source
  close $target
  note "  capacitance of $file scaled by $scale"
  return $copy
}

set top_scale [expr {[info exists ::env(TOP_SPEF_SCALE)] ? $::env(TOP_SPEF_SCALE) : 1.0}]
set partition_scale [expr {[info exists ::env(PARTITION_SPEF_SCALE)] ? $::env(PARTITION_SPEF_SCALE) : 1.0}]
read_spef [corner_spef $::env(TOP_SPEF) $top_scale $top]
set partition_spef [corner_spef $::env(PARTITION_SPEF) $partition_scale $partition]
foreach inst $instances {
  read_spef -path [get_full_name $inst] $partition_spef
}

# Every loaded net needs parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  cannot_run "no count of unannotated drivers in the annotation report"
}
set listed [expr {$unannotated + $partial}]
set found 0
set bare 0
set examples {}
foreach line [split $annotation "\n"] {
  set name [lindex $line 0]
  if {[llength $line] != 1} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    continue
  }
  incr found
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} {
    continue
  }
  incr bare
  if {[llength $examples] < 5} {
    lappend examples $name
  }
}
if {$found != $listed} {
  cannot_run "the annotation report counts $listed drivers without full parasitics and names $found"
}
note "  loaded nets without full parasitics: $bare [join $examples { }]"

# Constraints
# Before the top has a clock tree its port nets reach the registers directly, far more of them
# than the fanout limit of 8, and a propagated clock would be timed through one net of some
# thousand pins. Clocks then stay ideal at both levels, as the placement stage times them.
set tree_built 1
foreach port [all_inputs] {
  set direct 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct > 8} {
    set tree_built 0
    note "  [get_full_name $port] reaches $direct register clock pins directly: no clock tree at the top"
  }
}
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  note "  clocks ideal at both levels"
}
if {$estimate ne ""} {
  note "  estimate: $estimate"
}

if {[info exists ::load_only]} {
  return
}

# Slack
set checks [expr {$corner eq "fast" ? {hold} : {setup hold}}]
set failures 0
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set variable [string toupper $check]_SLACK_LIMIT
  set limit [expr {[info exists ::env($variable)] ? $::env($variable) : 0.0}]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    cannot_run "no $check path found"
  }
  set wns [tcl::mathfunc::min {*}[lmap end $worst {get_property $end slack}]]
  set failing [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + min(0.0, [get_property $end slack])}]
  }
  set ok [expr {$wns >= $limit}]
  if {!$ok} {
    incr failures
  }
  note [format "flat-timing %s %s %s: WNS %+.3f ns, TNS %.3f ns, %d endpoints below %.3f ns: %s" \
    $mode $corner $check $wns $tns [llength $failing] $limit [expr {$ok ? "pass" : "FAIL"}]]
}

foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable paths {report_checks -path_delay $side -group_path_count 3 -digits 3}
  puts $report "\n$check paths\n$paths"
}

# Figures on estimates are printed but never pass
set reasons {}
if {$estimate ne ""} {
  lappend reasons "the top's parasitics are estimates"
}
if {!$tree_built} {
  lappend reasons "clocks are ideal"
}
if {$bare} {
  lappend reasons "$bare loaded nets lack parasitics"
}
if {[llength $reasons]} {
  note "$check_name: FAIL, [join $reasons {, }]"
  incr failures
}
close $report
exit [expr {$failures ? 1 : 0}]
