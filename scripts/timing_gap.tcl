# Worst setup slack of a routed top at the slow corner, timed four ways: with the flow's final SPEF,
# extracted again with the vias at the technology LEF's resistance, that SPEF scaled to sign-off's
# maximum RC, and sign-off's own SPEF of the corner
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set_threads

set ::clock_tree_built 1
open_top_stage $::env(DB) slow
set_propagated_clock [all_clocks]
set work $::env(WORK)
file mkdir $work

proc report_way {name} {
  puts [format "timing-gap %-34s setup %s ns" $name [worst_slack_at slow max]]
  with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -format end}
  foreach line [split $text "\n"] {
    if {[regexp {\((MET|VIOLATED)\)} $line]} {
      puts "  $line"
    }
  }
}

read_spef $::env(FLOW_SPEF)
report_way "flow SPEF"

# The platform's RC script gives each via a tenth of the LEF's resistance, and the flow's extraction
# takes that. Sign-off extracts with the LEF's.
puts "via resistance in the flow: Via1 [[[ord::get_db_tech] findLayer Via1] getResistance] ohm"
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $work/lef_vias.spef
read_spef $work/lef_vias.spef
report_way "LEF vias"

exec python3 $::env(FLOW_DIR)/common/corner_spef.py $work/lef_vias.spef --scale $::env(RC_SCALE) \
  --out $work/lef_vias_scaled.spef
read_spef $work/lef_vias_scaled.spef
report_way "LEF vias, RC x $::env(RC_SCALE)"

read_spef $::env(SIGNOFF_SPEF)
report_way "sign-off SPEF"
