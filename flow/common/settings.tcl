# Physical flow settings shared by quadrant and beatrice

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set map_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set dwell_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set buffer_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set rc_script $platform_dir/setRC.tcl

# Floorplan grid
set site_name CoreSite
set site_width 0.48
set row_height 3.78
set metal5_pitch 0.42
set die_grid 1.68

# Partition outline
# The floorplan takes the height from the cell area: the inner strip grows
# until the rows hold the netlist's cells, counted as scan flops with padding,
# times cell_growth at partition_utilization. cell_growth is what repair,
# clock tree and hold buffers added on the last routed build.
set partition_width 1493.76
set partition_utilization 0.78
set cell_growth 1.08
# A memory channel is as tall as the nets that leave by its mouth need at 90%
# of the global router's 2.36 horizontal tracks per um, on the 1.68 um grid
# (236 and 180 nets on the routed build with 119.28 and 100.80 um channels).
set map_channel 112.56
set dwell_channel 85.68
set corridor_height 258.72
# Inner-edge pin pairs stand row_pair_pitch apart, over the line buffer, and
# the corridor's rows are held to corridor_density percent of the others.
set row_pair_pitch 15.36
set corridor_density 80

# Top outline
# The die follows from the partition's abstract and the buffer macro's LEF.
# Each channel between the partitions is the widest that keeps within
# channel_limit (the specification's), on the strap pitch across the columns
# and on the grid of reserved tracks across the rows. The east strip is the
# macro stack with its two margins.
set channel_limit 40.0
# The west strip is as wide as the 207 wires that cross its middle need at
# 75% of the router's 2.81 vertical tracks per um (Metal2 at 50%, Metal4 at
# 85%). The north part of its rows carries streams 0 and 1 and the frame
# sequencer (44,300 um2 with padding on the routed build), the south part
# streams 2 and 3 (22,600 um2). At 646.80 and 329.28 um these rows were so
# full that the hold buffers of the stream inputs stood 100 to 190 um from
# their flops, and the global route after the repair overflowed the strip.
set west_strip 97.92
set stream_rows_north 722.40
set stream_rows_south 369.60
set top_corridor 120.96
set corridor_repeaters 20.16
set buffer_margin 40.32
# East of the macros at most 86 wires run north to south, 55% of the tracks
# of the former 55.5 um margin.
set read_margin 40.32
set write_repeaters 10.08
set buffer_channel 115.0
# The rows under the north edge west of the east strip are kept for the port
# buffers of the north pins, which come after global placement.
set north_rows_blocked 0
# The end pairs of the output buffer have their wrappers' registers fenced
# into their channels at global placement.
set buffer_pair_fences 0
# Partition outputs whose nearest load stands farther away get a buffer beside
# their pin in the top's ECO stage (0: none).
set partition_buffer_reach 0

# Manufacturability rules
set reserved_period 4
set reserved_phase 2
set reserved_width 0.21
set padding_sites 2
set padding_min_signal_pins 5
set clock_gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}

# Scan
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_enable_port scan_en

# Power grid
set strap_pitch 72.96
set strap_width 2.2
set strap_offset 18.24
set rail_width 0.44
set macro_strap_width 0.84
set macro_strap_pitch 13.44
set macro_halo 4.0

# Memory orientations, north to south: the partition's column and the top's
# output buffer
set memory_orients {MY R180 R0 MX}
set memory_column {map map dwell dwell}
set buffer_orients {R0 MX R0 MX R0 MX}

# Placement
set place_density 0.70

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.3
set hold_margin 0.15
set memory_hold_uncertainty 0.15

# Routing layers
set signal_layers Metal2-Metal5
set clock_trunk_layers Metal4-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15}
set pin_layer Metal4
set edge_pin_layer Metal3

# Routing and fill
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# Clock trunk bands
# Metal5 bands inside the partition corridor that the clock trunk may use,
# each from one reserved track to another (y in um, lowest first), at about a
# quarter and three quarters of the inner strip. The reserved tracks inside
# stay blocked, so a band holds three trunk tracks in each 1.68 um.
set trunk_bands {{34.44 41.16} {99.96 106.68}}

# Reset trees
# Leaves of at most 8 loads, for the Liberty fanout limit. A buffer is sized
# by the half perimeter (um) of the box round its loads and itself, and a
# load farther than tree_repeater_distance (um) gets repeaters.
set tree_fanout 8
set tree_buffer_pattern {^sg13g2_(buf|dlygate)}
set tree_buffer_sizes {150 sg13g2_buf_4 500 sg13g2_buf_8 1000000 sg13g2_buf_16}
set tree_repeater_distance 600
set tree_repeater sg13g2_buf_16

# A derivative's settings, read last
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source $::env(FLOW_DIR)/$::env(FLOW_VARIANT)/settings.tcl
}
