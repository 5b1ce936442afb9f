# Partition clock trunk, routed ahead of every other net
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
set_threads

read_db $::env(OUT_DIR)/cts.odb
apply_routing_rules

# Trunk pins clear of the grid's Metal4
# In the corridor the grid joins four rails at a time with a Metal4 strap
# 1.84 um wide. A trunk buffer placed under one had no Metal4 track over its
# pin, and the router stepped aside on Metal3 by 1.44 um. The drivers move
# first and the stubs are aligned after them, because a clock gate that moved
# off a strap after its root buffer was aligned left that stub crooked.
set trunk_nets [clock_trunk_nets]
apply_placement_rules
open_trunk_pins $trunk_nets
align_trunk_stubs $trunk_nets $corridor_height
detailed_placement
check_placement

# Trunk bands
# The corridor is closed on Metal5 to the partition's own wiring, and the
# trunk may not use Metal3, so its horizontal runs there get bands of Metal5.
set opened 0
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5" || [$box yMin] != 0 || [$box yMax] != [um $corridor_height]} {
    continue
  }
  set x0 [to_um [$box xMin]]
  set x1 [to_um [$box xMax]]
  odb::dbObstruction_destroy $obstruction
  set bottom 0
  foreach band $trunk_bands {
    lassign $band low high
    create_obstruction -layer Metal5 -region [list $x0 $bottom $x1 $low] -except_pg
    set bottom $high
  }
  create_obstruction -layer Metal5 -region [list $x0 $bottom $x1 $corridor_height] -except_pg
  incr opened
}
if {$opened != 1} {
  error "expected one Metal5 obstruction over the corridor, found $opened"
}

# Trunk nets alone
# Every other net is marked special for this route, so that both routers
# take the trunk only, and both keep to Metal4 and Metal5, so that inside the
# corridor the bands are the one way across. A short that this can leave at
# a crowded pin is mended by the routing stage, which routes that net again,
# so the iterations are capped.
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

set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
global_route -critical_nets_percentage 0 -verbose -congestion_report_file $::env(OUT_DIR)/trunk_congestion.rpt
detailed_route -no_timing -droute_end_iter 16 -output_drc $::env(OUT_DIR)/trunk_drc.rpt
finish_trunk $trunk_nets $::env(OUT_DIR)/trunk_drc.rpt 3 2

foreach net $held {
  $net clearSpecial
}
write_db $::env(OUT_DIR)/trunk.odb
