# beatrice, scan shift mode

# Clocks, both driven by the tester at 25 MHz
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.23 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every flop takes its scan input, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the clock gates open and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix_edge [at_mean_arrival pix_clk]
set fab_edge [at_mean_arrival fab_clk]

# Scan chains, a quarter of the shift period each way. Chains 0 to 10 are on pix_clk, chain 11 on fab_clk.
set pix_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$pix_edge -max 10.0 $pix_scan_inputs
set_input_delay {*}$pix_edge -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix_edge -max 10.0 $pix_scan_outputs
set_output_delay {*}$pix_edge -min 0.0 $pix_scan_outputs
set_input_delay {*}$fab_edge -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$fab_edge -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$fab_edge -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$fab_edge -min 0.0 [get_ports {scan_out[11]}]

# Functional ports keep their functional budgets, so that no port is left without a delay
set stream_inputs [get_ports {rx0_valid rx1_valid rx2_valid rx3_valid rx0_data* rx1_data* rx2_data* rx3_data* frame_sync}]
set_input_delay {*}$pix_edge -max 3.5 $stream_inputs
set_input_delay {*}$pix_edge -min 0.0 $stream_inputs
set_input_delay {*}$pix_edge -max 3.9 [get_ports out_ready]
set_input_delay {*}$pix_edge -min 0.0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_last out_bad out_data*}]
set_output_delay {*}$pix_edge -max 3.9 $stream_outputs
set_output_delay {*}$pix_edge -min 0.0 $stream_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_edge -max 8.0 $ahb_inputs
set_input_delay {*}$fab_edge -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab_edge -max 8.0 $ahb_outputs
set_output_delay {*}$fab_edge -min 0.0 $ahb_outputs

# Asynchronous reset inputs
# With the synchronizers bypassed, pix_rst_n reaches every pixel-domain reset pin directly. The tester
# holds it high while shifting, so its arrival is bounded by one pixel period rather than timed.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports pix_rst_n]
# No hold check on pix_rst_n, because it is static while the chains shift.
set_false_path -hold -from [get_ports pix_rst_n]
# fab_rst_n likewise reaches every fabric-domain reset pin and the bridge's pixel side.
set_max_delay 7.8 -ignore_clock_latency -from [get_ports fab_rst_n]
# No hold check on fab_rst_n, because it is static while the chains shift.
set_false_path -hold -from [get_ports fab_rst_n]

# Crossings between pix_clk and fab_clk
# Each chain stays inside one domain, and the tester clocks are not related. The functional crossings
# keep the bound of the functional mode.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# No hold check between unrelated clocks, because a synchronizer samples every crossing.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
# The same bound from fab_clk to pix_clk.
set_max_delay 7.8 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]
# No hold check between unrelated clocks, because a synchronizer samples every crossing.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]
