# Top timing view at one corner, for chip integration
source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/procs.tcl
set_threads

set corner_libraries {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# One corner a session, as for the partition's views, so that no arc of
# this corner takes another corner's delays.
set corner $::env(CORNER)
lassign [dict get $corner_libraries $corner] cells sram
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cells.lib
read_liberty -corner $corner $sram_dir/lib/${buffer_macro}_$sram.lib
read_liberty -corner $corner $::env(PARTITION_VIEW)
read_db $::env(DB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The corner's SPEF as handed off, so that the view and the parasitics that
# integration receives agree.
read_spef $::env(SPEF)

write_timing_model -library_name beatrice_$corner $::env(OUT)
report_clock_latency
