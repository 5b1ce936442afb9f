# Final database, netlist and parasitics of a level, and its report

# Extraction drops the router's patches, so the layout is written before it.
# Fill cells have no pins and stay out of the netlist. The report times the
# SPEF as written, read back. clock_report names the level's own clock
# report, which is appended last but one.
proc write_final {corners clock_report} {
  global fill_cells rcx_rules
  set out $::env(OUT_DIR)
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells $fill_cells $out/final.v

  set_extraction_rules_file $rcx_rules
  extract_parasitics
  write_spef $out/final.spef
  read_spef $out/final.spef

  set report $out/final_report.txt
  tee -file $report {report_design_area}
  tee -append -file $report [list report_corner_slacks $corners]
  tee -append -file $report {report_tns}
  tee -append -file $report {report_tns -min}
  tee -append -file $report $clock_report
  tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
