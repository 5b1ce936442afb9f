# Copy of the routed partition with one fault for each manufacturability rule
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
read_db $::env(DB)

set tech [[ord::get_db] getTech]
set die [[block] getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Metal3 wire on the clock trunk
# The root net of pix_clk gets a 20 um path of its own in the middle of the
# die, far from every pin of the net, on a Metal3 track.
set trunk [[[block] findBTerm pix_clk] getNet]
set track_y [expr {$centre_y - $centre_y % [um $metal5_pitch]}]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $centre_x $track_y
$encoder addPoint [expr {$centre_x + [um 20]}] $track_y
$encoder end
puts [format "added Metal3 wire on %s at (%.2f %.2f), 20 um" [$trunk getName] [to_um $centre_x] [to_um $track_y]]

# Supply pad on a reserved track
set tracks [reserved_track_ys]
set reserved_y [lindex $tracks [expr {[llength $tracks] / 2}]]
set swire [lindex [[[block] findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer Metal5] $centre_x [expr {$reserved_y - [um 0.42]}] \
  [expr {$centre_x + [um 2.0]}] [expr {$reserved_y + [um 0.42]}] STRIPE
puts [format "added Metal5 pad of VDD on the reserved track at y = %.2f um" [to_um $reserved_y]]

# Inverter in a scan flop's padding
foreach master_name [dict values $scan_twins] {
  set flop [lindex [insts_of_master $master_name] 0]
  if {$flop ne ""} {
    break
  }
}
set box [$flop getBBox]
set intruder [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] rule_test_intruder]
$intruder setOrient [$flop getOrient]
$intruder setLocation [expr {[$box xMax] + [um $site_width]}] [$box yMin]
$intruder setPlacementStatus PLACED
puts [format "added sg13g2_inv_1 one site east of %s at y = %.2f um" [$flop getName] [to_um [$box yMin]]]

write_db $::env(OUT)
