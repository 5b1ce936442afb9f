# quadrant partition, functional mode

# Clock
create_clock -name pix_clk -period 7.8125 [get_ports pix_clk]
set_clock_uncertainty -setup 0.23 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets
# Every partition port is a flop at both ends, in this partition and in the top or a neighbour. Of the
# 7.58 ns that a period leaves after setup uncertainty, each partition keeps 2.08 ns for its port buffer,
# wire and flop, so the delay outside is 5.5 ns each way and the top keeps 3.42 ns for its own wire.
source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival pix_clk]
set outside 5.5

# Reset, released by the top's reset_sync. Its tree inside reaches every flop of the partition, so it
# gets 4.58 ns here and the top 3.0 ns to bring it from the synchronizer to the pin.
set_input_delay {*}$pix_edge -max 3.0 [get_ports pix_rst_n]
set_input_delay {*}$pix_edge -min 0.0 [get_ports pix_rst_n]

# Pixels in, with frame flags
set pixel_inputs [get_ports {in_frame_sync in_frame_first in_frame_last in_frame_hold in_frame_commit in_valid in_fill in_data*}]
set_input_delay {*}$pix_edge -max $outside $pixel_inputs
set_input_delay {*}$pix_edge -min 0.0 $pixel_inputs

# Results out
set result_outputs [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$pix_edge -max $outside $result_outputs
set_output_delay {*}$pix_edge -min 0.0 $result_outputs

# Edge exchange with the neighbouring quadrants
set edge_inputs [get_ports {edge_in_*}]
set_input_delay {*}$pix_edge -max $outside $edge_inputs
set_input_delay {*}$pix_edge -min 0.0 $edge_inputs
set edge_outputs [get_ports {edge_out_*}]
set_output_delay {*}$pix_edge -max $outside $edge_outputs
set_output_delay {*}$pix_edge -min 0.0 $edge_outputs

# Solver
set solver_inputs [get_ports {gain_valid gain[*]}]
set_input_delay {*}$pix_edge -max $outside $solver_inputs
set_input_delay {*}$pix_edge -min 0.0 $solver_inputs
set solver_outputs [get_ports {sum_valid sum_count* sum_charge* sum_pixels*}]
set_output_delay {*}$pix_edge -max $outside $solver_outputs
set_output_delay {*}$pix_edge -min 0.0 $solver_outputs

# Configuration bus
set config_inputs [get_ports {cfg_in_*}]
set_input_delay {*}$pix_edge -max $outside $config_inputs
set_input_delay {*}$pix_edge -min 0.0 $config_inputs
set config_outputs [get_ports {cfg_out_*}]
set_output_delay {*}$pix_edge -max $outside $config_outputs
set_output_delay {*}$pix_edge -min 0.0 $config_outputs

# Scan ports, with the same budget as the functional ones
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$pix_edge -max $outside $scan_inputs
set_input_delay {*}$pix_edge -min 0.0 $scan_inputs
set_output_delay {*}$pix_edge -max $outside [get_ports {scan_out*}]
set_output_delay {*}$pix_edge -min 0.0 [get_ports {scan_out*}]
