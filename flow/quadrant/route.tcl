# Partition global and detailed routing
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/clock_trunk.tcl
source $::env(FLOW_DIR)/quadrant/corners.tcl
set_threads

set corners {slow fast}
set ::clock_tree_built 1
open_partition_stage $::env(OUT_DIR)/trunk.odb $::env(SDC) $corners
set_propagated_clock [all_clocks]

apply_placement_rules
apply_routing_rules
set trunk_nets [clock_trunk_nets]
lock_clock_trunk $trunk_nets

# Antenna cells at the input pins
# The abstract of the partition carries no antenna values, so the top's wires
# into these pins are never checked against the gates behind them. Each input
# gets its own diode beside the pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name "pin_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set diode [odb::dbInst_create [block] $diode_master $name]
  [$diode findITerm A] connect $net
  set pin [$bterm getBBox]
  $diode setLocation [$pin xMin] [$pin yMin]
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "antenna cells at input pins: $diodes"
global_connect
detailed_placement
check_placement

# Global route
set report $::env(OUT_DIR)/route_report.txt
tee -file $report [list global_route -verbose -congestion_report_file $::env(OUT_DIR)/route_congestion.rpt]
estimate_parasitics -global_routing
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_tns}

# Repair on global routes
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
global_route -end_incremental

repair_antennas $antenna_diode
check_placement
estimate_parasitics -global_routing
tee -append -file $report {report_design_area}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_tns}
tee -append -file $report {report_tns -min}
write_db $::env(OUT_DIR)/grt.odb

# Fill
# Fill goes in before detailed routing, and without decap cells, which break
# the kit's Metal1 rule M1.b.
filler_placement $fill_cells
check_placement

# Detailed route
# The trunk nets are marked special for this route, so that the router keeps
# their wires exactly as the trunk stage left them. When it moves them to make
# way for other nets, it puts short jogs on Metal3. Only a trunk net that the
# trunk stage left with a short is routed again here. Creating route.stop in
# the output folder ends the route early, with the violations left in
# route_drc.rpt.
set shorted {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $::env(OUT_DIR)/trunk_drc.rpt]]] {
  dict set shorted $name 1
}
set held {}
foreach net $trunk_nets {
  if {![dict exists $shorted [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "trunk nets kept as routed: [llength $held] of [llength $trunk_nets]"
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_stop_file $::env(OUT_DIR)/route.stop
foreach net $held {
  $net clearSpecial
}
check_antennas -report_file $::env(OUT_DIR)/route_antennas.rpt
check_placement

# Reports on extracted wires
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set report $::env(OUT_DIR)/route_final_report.txt
tee -file $report {report_design_area}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_tns}
tee -append -file $report {report_tns -min}
foreach corner $corners {
  tee -append -file $report [list report_clock_latency -scenes $corner]
  tee -append -file $report [list report_clock_skew -scenes $corner]
}
tee -append -file $report {report_clock_arrivals}
tee -append -file $report {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}}
foreach corner $corners {
  tee -append -file $report [list report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1]
}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(OUT_DIR)/route.odb
write_def $::env(OUT_DIR)/route.def
