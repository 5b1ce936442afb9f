# quadrant partition, for the timing views that the top reads
#
# The views are written from this file and not from the mode files for two reasons. A driving
# cell on the clock port would be counted into every arc of the view, and the top adds its own
# driver again. And one view serves both modes of the top, so scan_en and scan_mode stay free
# here and the view keeps the shift paths as well as the functional ones.

# Clock
create_clock -name pix_clk -period 7.8125 [get_ports pix_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Loads
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]
