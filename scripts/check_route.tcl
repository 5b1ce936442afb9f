# Holds a routed level to no unrouted net, no router violation and no negative slack
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
read_db $out/$stage.odb

set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    lappend pending [lindex $line 0]
  }
}

set failures 0
proc result {item ok text} {
  global failures pending design
  set key "route-$design-$item"
  if {$ok} {
    puts "pass  $key: $text"
  } elseif {$key in $pending} {
    puts "open  $key: $text (listed in signoff/pending)"
  } else {
    puts "FAIL  $key: $text"
    incr failures
  }
}

# Unrouted signal nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$ends > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
result unrouted [expr {$unrouted == 0}] "$unrouted signal nets with two or more pins and no wire"

# Router violations
set violations 0
set drc [open $out/${stage}_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
result drc [expr {$violations == 0}] "$violations violations left by the router"

# Slack on extracted wires, as the stage reported it: setup at the slow
# corner, hold at the slow and the fast corner
set report_name [expr {$stage eq "route" ? "route_final_report.txt" : "${stage}_report.txt"}]
set report [read [open $out/$report_name]]
foreach {item side corner} {setup setup slow hold hold slow hold-fast hold fast} {
  if {![regexp "worst $side slack at $corner: (\[-0-9.e\]+) ns" $report -> slack]} {
    result $item 0 "no worst $side slack at $corner in $report_name"
    continue
  }
  result $item [expr {$slack >= 0}] "worst $side slack $slack ns at the $corner corner"
}

puts "check_route $design: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
