# beatrice, for the timing views that chip integration reads
#
# As for the partition's views, no port has a driving cell, since the chip's own driver would then be
# counted twice, and scan_en and scan_mode stay free, so that one view serves both modes. Port
# budgets and exceptions are the chip's to set, and the mode files show those of the block.

# Clocks
create_clock -name pix_clk -period 7.8125 [get_ports pix_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]
