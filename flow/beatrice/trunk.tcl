# Top clock trunk, routed ahead of every other net
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

read_db $::env(OUT_DIR)/cts.odb
apply_routing_rules

# Trunk pins clear of the grid's Metal4
set trunk_nets [top_trunk_nets]
apply_placement_rules
open_trunk_pins $trunk_nets
detailed_placement
check_placement

# Trunk nets alone
# Routed with the other nets, 2.1 mm of the top's 116 mm of trunk ran on
# Metal2 and Metal3, most of it in the east strip. Every other net is marked
# special for this route, so that both routers take the trunk only and keep
# it to Metal4 and Metal5. The detailed route of all nets then finds the
# trunk wires in place and keeps them.
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
set held {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk_ids [$net getId]]} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "trunk nets: [llength $trunk_nets], other nets held back: [llength $held]"

set_routing_layers -signal $clock_trunk_layers -clock $clock_trunk_layers
global_route -critical_nets_percentage 0 -verbose -congestion_report_file $::env(OUT_DIR)/trunk_congestion.rpt
detailed_route -no_timing -droute_end_iter 16 -output_drc $::env(OUT_DIR)/trunk_drc.rpt
finish_trunk $trunk_nets $::env(OUT_DIR)/trunk_drc.rpt 3

foreach net $held {
  $net clearSpecial
}

# Trunk kept as routed
# Left free, 24 trunk cells in the west strip moved in the routing stage to
# make room for antenna cells and repairs, and their nets were routed again
# with 26 um of Metal3 jogs. The trunk's cells are held FIRM and its nets
# dont_touch. The router still redoes the odd way into a pin and cures
# antennas on such nets. Fixed trunk cells once crowded the legalizer here
# until recovery on the reset tree missed by 0.9 ns, so watch recovery.
lock_clock_trunk $trunk_nets
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
write_db $::env(OUT_DIR)/trunk.odb
