# beatrice, for comparing the top's timing views with flat timing
#
# Every port is timed from or to the ideal edge of its clock at the clock port, so that a port's
# slack reads as the period less the view's setup, hold or clock-to-output arc.
source flow/handoff/beatrice.views.sdc

# Drivers, as in the mode files
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Ports by clock
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[11] fab_rst_n}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[11]}]
set pix_scan {0 1 2 3 4 5 6 7 8 9 10}
set pix_inputs [get_ports [concat {rx*_valid rx*_data* frame_sync out_ready scan_en scan_mode pix_rst_n} [lmap chain $pix_scan {string cat scan_in\[$chain\]}]]]
set pix_outputs [get_ports [concat {out_valid out_last out_bad out_data*} [lmap chain $pix_scan {string cat scan_out\[$chain\]}]]]

set_input_delay 0.0 -clock pix_clk $pix_inputs
set_output_delay 0.0 -clock pix_clk $pix_outputs
set_input_delay 0.0 -clock fab_clk $fab_inputs
set_output_delay 0.0 -clock fab_clk $fab_outputs
