# Insertion delay and skew of one clock, flat from its port to every register and macro clock pin

set clock_name [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "pix_clk"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 5.1}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.7}]
set check_name "clock-report $clock_name"
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  cannot_run "no clock $clock_name in $::env(SDC)"
}
if {!$tree_built} {
  cannot_run "the top has no clock tree yet"
}

# Sinks
# Clock gates pass the clock on and are not sinks. A latency is the late arrival, derate included,
# counted from the clock edge at the port. It takes in the driving cell that the constraints put
# on the port (about 0.3 ns into the root buffer), as sign-off times it.
set groups {}
set unreached {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set level top
  foreach inst $instances {
    if {[string match "[get_full_name $inst]/*" [get_full_name $cell]]} {
      set level [get_full_name $inst]
    }
  }
  set kind [expr {[string match RM_* [get_property $cell ref_name]] ? "macros" : "registers"}]
  dict lappend groups "$level $kind" $arrival
}

if {[llength $unreached]} {
  cannot_run "[llength $unreached] clock pins get no arrival, such as [lrange $unreached 0 2]"
}
if {![dict size $groups]} {
  cannot_run "$clock_name reaches no register"
}

note [format "  %-22s %8s %8s %8s %8s" "$clock_name sinks (ns)" pins min mean max]
set all {}
foreach key [lsort [dict keys $groups]] {
  set latencies [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  note [format "  %-22s %8d %8.3f %8.3f %8.3f" $key [llength $latencies] [lindex $latencies 0] $mean \
    [lindex $latencies end]]
  lappend all {*}$latencies
}

# Insertion delay is the latest latency and skew the spread of all of them
set all [lsort -real $all]
set insertion [lindex $all end]
set skew [expr {[lindex $all end] - [lindex $all 0]}]

set failures 0
foreach {item value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
  set ok [expr {$value <= $limit}]
  if {!$ok} {
    incr failures
  }
  note [format "%s %s: %.3f ns over %d pins, limit %.3f ns: %s" $check_name $item $value \
    [llength $all] $limit [expr {$ok ? "pass" : "FAIL"}]]
}

set reasons {}
if {$estimate ne ""} {
  lappend reasons "the top's parasitics are estimates"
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
