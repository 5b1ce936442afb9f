// One quadrant of the combiner: 32x32 pixels, two pixels a beat in two lanes
module quadrant #(
  parameter int LANES = 2
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_frame_sync,
  input  logic        in_frame_first,
  input  logic        in_frame_last,
  input  logic        in_frame_hold,
  input  logic        in_frame_commit,
  input  logic        in_valid,
  input  logic        in_fill,
  input  logic [57:0] in_data,
  output logic        res_valid,
  output logic        res_last,
  output logic [47:0] res_data,
  output logic        edge_out_row_valid,
  output logic [25:0] edge_out_row_count,
  output logic        edge_out_col_valid,
  output logic [12:0] edge_out_col_count,
  output logic        edge_out_diag_valid,
  output logic [3:0]  edge_out_diag_data,
  input  logic        edge_in_row_valid,
  input  logic [25:0] edge_in_row_count,
  input  logic        edge_in_col_valid,
  input  logic [12:0] edge_in_col_count,
  input  logic        edge_in_diag_valid,
  input  logic [3:0]  edge_in_diag_data,
  output logic        sum_valid,
  output logic [25:0] sum_count,
  output logic [25:0] sum_charge,
  output logic [10:0] sum_pixels,
  input  logic        gain_valid,
  input  logic [15:0] gain,
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Only two lanes are built, because a beat carries two pixels. Any other value stops elaboration
  // here on a module that does not exist.
  if (LANES != 2) begin : g_lanes_unsupported
    quadrant_lanes_must_be_2 u_unsupported ();
  end

  // Input registers
  logic        frame_sync_q;
  logic        frame_first_q;
  logic        frame_last_q;
  logic        frame_hold_q;
  logic        frame_commit_q;
  logic        beat_valid_q;
  logic        beat_fill_q;
  logic [57:0] beat_data_q;
  logic        edge_row_valid_q;
  logic [25:0] edge_row_count_q;
  logic        edge_col_valid_q;
  logic [12:0] edge_col_count_q;
  logic        edge_diag_valid_q;
  logic [3:0]  edge_diag_data_q;
  logic        gain_valid_q;
  logic [15:0] gain_q;
  logic        cfg_valid_q;
  logic [15:0] cfg_data_q;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_sync_q <= 1'b0;
      beat_valid_q <= 1'b0;
      edge_row_valid_q <= 1'b0;
      edge_col_valid_q <= 1'b0;
      edge_diag_valid_q <= 1'b0;
      gain_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      frame_sync_q <= in_frame_sync;
      beat_valid_q <= in_valid;
      edge_row_valid_q <= edge_in_row_valid;
      edge_col_valid_q <= edge_in_col_valid;
      edge_diag_valid_q <= edge_in_diag_valid;
      gain_valid_q <= gain_valid;
      cfg_valid_q <= cfg_in_valid;
    end
  end

  always_ff @(posedge pix_clk) begin
    frame_first_q <= in_frame_first;
    frame_last_q <= in_frame_last;
    frame_hold_q <= in_frame_hold;
    frame_commit_q <= in_frame_commit;
    beat_fill_q <= in_fill;
    beat_data_q <= in_data;
    edge_row_count_q <= edge_in_row_count;
    edge_col_count_q <= edge_in_col_count;
    edge_diag_data_q <= edge_in_diag_data;
    gain_q <= gain;
    cfg_data_q <= cfg_in_data;
  end

  // Framing and windows
  logic        shift_enable;
  logic [57:0] shift_data;
  logic [8:0]  next_beat;
  logic        commit_load;
  logic        w0_valid;
  logic        w0_frame_first;
  logic        w0_frame_last;
  logic        w0_dwell_first;
  logic        w0_dwell_last;
  logic        w0_hold;
  logic [8:0]  w0_beat;

  frame_ctrl u_frame_ctrl (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .frame_sync     (frame_sync_q),
    .frame_first    (frame_first_q),
    .frame_last     (frame_last_q),
    .frame_hold     (frame_hold_q),
    .frame_commit   (frame_commit_q),
    .beat_valid     (beat_valid_q),
    .beat_fill      (beat_fill_q),
    .beat_data      (beat_data_q),
    .edge_out_row_valid  (edge_out_row_valid),
    .edge_out_row_count  (edge_out_row_count),
    .edge_out_col_valid  (edge_out_col_valid),
    .edge_out_col_count  (edge_out_col_count),
    .edge_out_diag_valid (edge_out_diag_valid),
    .edge_out_diag_data  (edge_out_diag_data),
    .shift_enable   (shift_enable),
    .shift_data     (shift_data),
    .next_beat      (next_beat),
    .commit_load    (commit_load),
    .w0_valid       (w0_valid),
    .w0_frame_first (w0_frame_first),
    .w0_frame_last  (w0_frame_last),
    .w0_dwell_first (w0_dwell_first),
    .w0_dwell_last  (w0_dwell_last),
    .w0_hold        (w0_hold),
    .w0_beat        (w0_beat)
  );

  logic [2:0][2:0][12:0] even_window;
  logic [2:0][2:0][12:0] odd_window;
  logic [12:0]           even_late;
  logic [LANES-1:0][12:0] w0_count;
  logic [LANES-1:0][15:0] w0_charge;
  logic [LANES-1:0][16:0] w0_rate;

  line_buffer u_line_buffer (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .scan_mode       (scan_mode),
    .frame_sync      (frame_sync_q),
    .shift_enable    (shift_enable),
    .shift_data      (shift_data),
    .next_beat       (next_beat),
    .edge_row_valid  (edge_row_valid_q),
    .edge_row_count  (edge_row_count_q),
    .edge_col_valid  (edge_col_valid_q),
    .edge_col_count  (edge_col_count_q),
    .edge_diag_valid (edge_diag_valid_q),
    .edge_diag_data  (edge_diag_data_q),
    .even_window     (even_window),
    .odd_window      (odd_window),
    .even_late       (even_late),
    .even_count      (w0_count[0]),
    .even_charge     (w0_charge[0]),
    .odd_count       (w0_count[1]),
    .odd_charge      (w0_charge[1])
  );

  rate_estimator u_even_rate (
    .pix_clk (pix_clk),
    .window  (even_window),
    .late    (even_late),
    .rate    (w0_rate[0])
  );

  rate_estimator u_odd_rate (
    .pix_clk (pix_clk),
    .window  (odd_window),
    .late    (13'd0),
    .rate    (w0_rate[1])
  );

  // Settings and map accesses
  logic [255:0]           set_w0;
  logic [255:0]           set_slope;
  logic [16:0]            set_win_lo;
  logic [16:0]            set_win_hi;
  logic [1:0]             set_rate_shift;
  logic [3:0]             set_tau_shift;
  logic [LANES-1:0]       map_req;
  logic                   map_write;
  logic                   map_half;
  logic [8:0]             map_addr;
  logic [31:0]            map_wdata;
  logic [LANES-1:0]       map_ack;
  logic [LANES-1:0][31:0] map_rdata;
  logic [LANES-1:0]       qx_sat;
  logic [LANES-1:0]       lane_res_valid;
  logic [LANES-1:0]       lane_res_last;
  logic [LANES-1:0]       lane_res_sat;
  logic [LANES-1:0][23:0] lane_res_value;

  quad_config #(
    .LANES (LANES)
  ) u_quad_config (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .scan_mode      (scan_mode),
    .cfg_in_valid   (cfg_valid_q),
    .cfg_in_data    (cfg_data_q),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .commit_load    (commit_load),
    .set_w0         (set_w0),
    .set_slope      (set_slope),
    .set_win_lo     (set_win_lo),
    .set_win_hi     (set_win_hi),
    .set_rate_shift (set_rate_shift),
    .set_tau_shift  (set_tau_shift),
    .map_req        (map_req),
    .map_write      (map_write),
    .map_half       (map_half),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_ack        (map_ack),
    .map_rdata      (map_rdata),
    .qx_sat         (qx_sat),
    .res_sat        (lane_res_sat)
  );

  // Gain of the next frame
  logic [15:0] gain_pending;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      gain_pending <= 16'h4000;
    end else if (gain_valid_q) begin
      gain_pending <= gain_q;
    end
  end

  // Lanes, lane 0 on the even columns
  logic [LANES-1:0]       tap_valid;
  logic [LANES-1:0]       tap_frame_first;
  logic [LANES-1:0]       tap_frame_last;
  logic [LANES-1:0]       tap_hold;
  logic [LANES-1:0]       tap_in_window;
  logic [LANES-1:0][23:0] tap_c_corr;
  logic [LANES-1:0][23:0] tap_q_cal;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane u_lane (
      .pix_clk         (pix_clk),
      .pix_rst_n       (pix_rst_n),
      .w0_valid        (w0_valid),
      .w0_frame_first  (w0_frame_first),
      .w0_dwell_first  (w0_dwell_first),
      .w0_dwell_last   (w0_dwell_last),
      .w0_hold         (w0_hold),
      .w0_beat         (w0_beat),
      .w0_count        (w0_count[i]),
      .w0_charge       (w0_charge[i]),
      .w0_rate         (w0_rate[i]),
      .set_w0          (set_w0),
      .set_slope       (set_slope),
      .set_win_lo      (set_win_lo),
      .set_win_hi      (set_win_hi),
      .set_rate_shift  (set_rate_shift),
      .set_tau_shift   (set_tau_shift),
      .gain_pending    (gain_pending),
      .map_req         (map_req[i]),
      .map_write       (map_write),
      .map_half        (map_half),
      .map_addr        (map_addr),
      .map_wdata       (map_wdata),
      .map_ack         (map_ack[i]),
      .map_rdata       (map_rdata[i]),
      .tap_valid       (tap_valid[i]),
      .tap_frame_first (tap_frame_first[i]),
      .tap_frame_last  (tap_frame_last[i]),
      .tap_hold        (tap_hold[i]),
      .tap_in_window   (tap_in_window[i]),
      .tap_c_corr      (tap_c_corr[i]),
      .tap_q_cal       (tap_q_cal[i]),
      .qx_sat          (qx_sat[i]),
      .res_valid       (lane_res_valid[i]),
      .res_last        (lane_res_last[i]),
      .res_sat         (lane_res_sat[i]),
      .res_value       (lane_res_value[i])
    );
  end

  // Window sums of both lanes
  logic [LANES-1:0][17:0] tap_count;
  logic [LANES-1:0][17:0] tap_charge;

  for (genvar i = 0; i < LANES; i++) begin : g_tap
    assign tap_count[i] = tap_c_corr[i][23:6];
    assign tap_charge[i] = tap_q_cal[i][23:6];
  end

  window_sums #(
    .LANES (LANES)
  ) u_window_sums (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .tap_valid       (tap_valid[0]),
    .tap_frame_first (tap_frame_first[0]),
    .tap_frame_last  (tap_frame_last[0]),
    .tap_in_window   (tap_in_window),
    .tap_count       (tap_count),
    .tap_charge      (tap_charge),
    .sum_valid       (sum_valid),
    .sum_count       (sum_count),
    .sum_charge      (sum_charge),
    .sum_pixels      (sum_pixels)
  );

  // Results
  assign res_valid = lane_res_valid[0];
  assign res_last = lane_res_last[0];
  assign res_data = lane_res_value;

  // The chains are stitched in the layout.
  assign scan_out = 2'b00;

  // A frame that takes a new gain must have received one since the last pixel of the frame before
  // passed the tap. After a reset the reset gain counts as received.
  logic gain_take;
  logic frame_done;
  logic gain_received;

  assign gain_take = tap_valid[0] & tap_frame_first[0] & ~tap_hold[0];
  assign frame_done = tap_valid[0] & tap_frame_last[0];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      gain_received <= 1'b1;
    end else if (frame_done) begin
      gain_received <= 1'b0;
    end else if (gain_valid_q) begin
      gain_received <= 1'b1;
    end
  end

  gain_in_time : assert property (@(posedge pix_clk) gain_take |-> gain_received);

  // Inputs and lane outputs that nothing here reads
  logic unused_bits;

  assign unused_bits = ^{scan_en, scan_in, w0_frame_last, lane_res_valid[LANES-1:1], lane_res_last[LANES-1:1],
                         tap_valid[LANES-1:1], tap_frame_first[LANES-1:1], tap_frame_last[LANES-1:1],
                         tap_hold[LANES-1:1],
                         tap_c_corr[0][5:0], tap_c_corr[1][5:0], tap_q_cal[0][5:0], tap_q_cal[1][5:0]};

endmodule
