# Top final database, netlist and parasitics
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/beatrice/stage.tcl
set_threads

set corners {slow fast}
set ::clock_tree_built 1
open_top_stage $::env(OUT_DIR)/eco.odb $corners
set_propagated_clock [all_clocks]

# Database and netlist
# Extraction drops the router's patches, so the layout is written before it.
# Fill cells have no pins and stay out of the netlist.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(OUT_DIR)/final.v

# Parasitics
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $::env(OUT_DIR)/final.spef
read_spef $::env(OUT_DIR)/final.spef

# Reports
set report $::env(OUT_DIR)/final_report.txt
tee -file $report {report_design_area}
tee -append -file $report {report_worst_slack -max}
tee -append -file $report {report_tns -max}
tee -append -file $report {report_worst_slack -min}
tee -append -file $report {report_tns -min}
tee -append -file $report [list report_corner_slacks $corners]
tee -append -file $report {report_top_clock_arrivals}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
