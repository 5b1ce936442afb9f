# Top clock trunk, routed ahead of every other net
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

read_db $::env(OUT_DIR)/cts.odb
apply_routing_rules

# Trunk nets alone
# Routed with the other nets, 2.1 mm of the top's 116 mm of trunk ran on
# Metal2 and Metal3, most of it in the east strip. Every other net is marked
# special for this route, so that both routers take the trunk only and keep
# it to Metal4 and Metal5. The detailed route of all nets then finds the
# trunk wires in place and keeps them. Unlike the partition, the routing
# stage leaves the trunk's cells free: fixed, they crowded the legalizer,
# which stretched the reset tree until recovery missed by 0.9 ns. Where a
# trunk cell moves, its wires are routed again with the other nets.
set trunk_nets [top_trunk_nets]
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

foreach net $held {
  $net clearSpecial
}
write_db $::env(OUT_DIR)/trunk.odb
