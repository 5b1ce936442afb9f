# quadrant partition, scan shift mode

# Clock, driven by the tester at 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.23 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every flop takes its scan input, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival pix_clk]

# Scan chains. The top gives its scan ports 10 ns outside, and its wire from the north edge to a
# partition pin takes up to 5 ns more, so we allow 15 ns outside the partition.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$pix_edge -max 15.0 $scan_inputs
set_input_delay {*}$pix_edge -min 0.0 $scan_inputs
set_output_delay {*}$pix_edge -max 15.0 [get_ports {scan_out*}]
set_output_delay {*}$pix_edge -min 0.0 [get_ports {scan_out*}]

# Functional ports keep their functional budgets, so that no port is left without a delay
set_input_delay {*}$pix_edge -max 3.0 [get_ports pix_rst_n]
set_input_delay {*}$pix_edge -min 0.0 [get_ports pix_rst_n]
set functional_inputs [get_ports {in_* edge_in_* gain_valid gain[*] cfg_in_*}]
set_input_delay {*}$pix_edge -max 5.5 $functional_inputs
set_input_delay {*}$pix_edge -min 0.0 $functional_inputs
set functional_outputs [get_ports {res_* edge_out_* sum_* cfg_out_*}]
set_output_delay {*}$pix_edge -max 5.5 $functional_outputs
set_output_delay {*}$pix_edge -min 0.0 $functional_outputs
