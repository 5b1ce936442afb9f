// The four pixel streams are registered at the ports and again beside
// frame_seq, which repairs the framing, and reach the quadrant partitions
// without passing logic. Window sums return to gain_solver through one
// register and the new gains go back through one more. Results leave
// through out_align, out_buffer and out_stage, and the AHB-Lite slave
// reaches the pixel-side registers and the quadrants through cfg_bridge.

module beatrice (
  // Pixel clock domain
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         rx0_valid,
  input  logic         rx1_valid,
  input  logic         rx2_valid,
  input  logic         rx3_valid,
  input  logic [57:0]  rx0_data,
  input  logic [57:0]  rx1_data,
  input  logic [57:0]  rx2_data,
  input  logic [57:0]  rx3_data,
  input  logic         frame_sync,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [191:0] out_data,
  output logic         out_last,
  output logic         out_bad,

  // Fabric clock domain
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // Resets. The bridge also samples the fabric reset as data on the pixel
  // clock, to clear its pixel side.
  logic pix_rst_sync_n;
  /* verilator lint_off SYNCASYNCNET */
  logic fab_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // Stream port flops
  logic [3:0]       rx_valid_q;
  logic             frame_sync_q;
  logic [3:0][57:0] rx_data_q;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      rx_valid_q <= '0;
      frame_sync_q <= 1'b0;
    end else begin
      rx_valid_q <= {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
      frame_sync_q <= frame_sync;
    end
  end

  always_ff @(posedge pix_clk) begin
    rx_data_q <= {rx3_data, rx2_data, rx1_data, rx0_data};
  end

  // Second stream stage, beside the flags that frame_seq makes for it
  logic [3:0][57:0] stream_data;
  logic [3:0]       stream_valid;
  logic [3:0]       stream_fill;
  logic             frame_flags_sync;
  logic             frame_flags_first;
  logic             frame_flags_last;
  logic             frame_flags_hold;
  logic             frame_flags_commit;

  always_ff @(posedge pix_clk) begin
    stream_data <= rx_data_q;
  end

  // Frame sequencing
  logic [7:0] dwell_shadow;
  logic       commit_req;
  logic       commit_pending;
  logic [3:0] frame_broken;
  logic       dwell_bad;
  logic       ev_excess;
  logic       ev_lag_fill;
  logic       ev_early_sync;
  logic       ev_short_gap;
  logic       ev_dropped;
  logic       ev_broken;
  logic       ev_frame;

  frame_seq u_frame_seq (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_sync_n),
    .rx_valid       (rx_valid_q),
    .frame_sync     (frame_sync_q),
    .q_valid        (stream_valid),
    .q_fill         (stream_fill),
    .q_frame_sync   (frame_flags_sync),
    .q_frame_first  (frame_flags_first),
    .q_frame_last   (frame_flags_last),
    .q_frame_hold   (frame_flags_hold),
    .q_frame_commit (frame_flags_commit),
    .dwell_shadow   (dwell_shadow),
    .commit_req     (commit_req),
    .commit_pending (commit_pending),
    .frame_broken   (frame_broken),
    .dwell_bad      (dwell_bad),
    .ev_excess      (ev_excess),
    .ev_lag_fill    (ev_lag_fill),
    .ev_early_sync  (ev_early_sync),
    .ev_short_gap   (ev_short_gap),
    .ev_dropped     (ev_dropped),
    .ev_broken      (ev_broken),
    .ev_frame       (ev_frame)
  );

  // Partitions
  logic [3:0]         res_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]         res_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [191:0]       res_data;
  logic [3:0]         edge_row_valid;
  logic [3:0][25:0]   edge_row_count;
  logic [3:0]         edge_col_valid;
  logic [3:0][12:0]   edge_col_count;
  logic [3:0]         edge_diag_valid;
  logic [3:0][3:0]    edge_diag_data;
  logic [3:0]         sum_valid;
  logic [103:0]       sum_count;
  logic [103:0]       sum_charge;
  logic [43:0]        sum_pixels;
  logic [3:0]         gain_valid_quadrant;
  logic [63:0]        gain_quadrant;
  logic [3:0]         cfg_link_valid;
  logic [3:0][15:0]   cfg_link_data;
  logic [3:0]         cfg_answer_valid;
  logic [3:0][7:0]    cfg_answer_data;

  // Edge words are named by their sender. Quadrant q sends its row 0 to
  // the quadrant across the horizontal centre line (q ^ 2), its column 0
  // to the one across the vertical line (q ^ 1) and its corner to the
  // diagonal (q ^ 3), and each link is wired point to point without
  // registers.
  quadrant u_quad0 (
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_sync_n),
    .in_frame_sync       (frame_flags_sync),
    .in_frame_first      (frame_flags_first),
    .in_frame_last       (frame_flags_last),
    .in_frame_hold       (frame_flags_hold),
    .in_frame_commit     (frame_flags_commit),
    .in_valid            (stream_valid[0]),
    .in_fill             (stream_fill[0]),
    .in_data             (stream_data[0]),
    .res_valid           (res_valid[0]),
    .res_last            (res_last[0]),
    .res_data            (res_data[47:0]),
    .edge_out_row_valid  (edge_row_valid[0]),
    .edge_out_row_count  (edge_row_count[0]),
    .edge_out_col_valid  (edge_col_valid[0]),
    .edge_out_col_count  (edge_col_count[0]),
    .edge_out_diag_valid (edge_diag_valid[0]),
    .edge_out_diag_data  (edge_diag_data[0]),
    .edge_in_row_valid   (edge_row_valid[2]),
    .edge_in_row_count   (edge_row_count[2]),
    .edge_in_col_valid   (edge_col_valid[1]),
    .edge_in_col_count   (edge_col_count[1]),
    .edge_in_diag_valid  (edge_diag_valid[3]),
    .edge_in_diag_data   (edge_diag_data[3]),
    .sum_valid           (sum_valid[0]),
    .sum_count           (sum_count[25:0]),
    .sum_charge          (sum_charge[25:0]),
    .sum_pixels          (sum_pixels[10:0]),
    .gain_valid          (gain_valid_quadrant[0]),
    .gain                (gain_quadrant[15:0]),
    .cfg_in_valid        (cfg_link_valid[0]),
    .cfg_in_data         (cfg_link_data[0]),
    .cfg_out_valid       (cfg_answer_valid[0]),
    .cfg_out_data        (cfg_answer_data[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0])
  );

  quadrant u_quad1 (
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_sync_n),
    .in_frame_sync       (frame_flags_sync),
    .in_frame_first      (frame_flags_first),
    .in_frame_last       (frame_flags_last),
    .in_frame_hold       (frame_flags_hold),
    .in_frame_commit     (frame_flags_commit),
    .in_valid            (stream_valid[1]),
    .in_fill             (stream_fill[1]),
    .in_data             (stream_data[1]),
    .res_valid           (res_valid[1]),
    .res_last            (res_last[1]),
    .res_data            (res_data[95:48]),
    .edge_out_row_valid  (edge_row_valid[1]),
    .edge_out_row_count  (edge_row_count[1]),
    .edge_out_col_valid  (edge_col_valid[1]),
    .edge_out_col_count  (edge_col_count[1]),
    .edge_out_diag_valid (edge_diag_valid[1]),
    .edge_out_diag_data  (edge_diag_data[1]),
    .edge_in_row_valid   (edge_row_valid[3]),
    .edge_in_row_count   (edge_row_count[3]),
    .edge_in_col_valid   (edge_col_valid[0]),
    .edge_in_col_count   (edge_col_count[0]),
    .edge_in_diag_valid  (edge_diag_valid[2]),
    .edge_in_diag_data   (edge_diag_data[2]),
    .sum_valid           (sum_valid[1]),
    .sum_count           (sum_count[51:26]),
    .sum_charge          (sum_charge[51:26]),
    .sum_pixels          (sum_pixels[21:11]),
    .gain_valid          (gain_valid_quadrant[1]),
    .gain                (gain_quadrant[31:16]),
    .cfg_in_valid        (cfg_link_valid[1]),
    .cfg_in_data         (cfg_link_data[1]),
    .cfg_out_valid       (cfg_answer_valid[1]),
    .cfg_out_data        (cfg_answer_data[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2])
  );

  quadrant u_quad2 (
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_sync_n),
    .in_frame_sync       (frame_flags_sync),
    .in_frame_first      (frame_flags_first),
    .in_frame_last       (frame_flags_last),
    .in_frame_hold       (frame_flags_hold),
    .in_frame_commit     (frame_flags_commit),
    .in_valid            (stream_valid[2]),
    .in_fill             (stream_fill[2]),
    .in_data             (stream_data[2]),
    .res_valid           (res_valid[2]),
    .res_last            (res_last[2]),
    .res_data            (res_data[143:96]),
    .edge_out_row_valid  (edge_row_valid[2]),
    .edge_out_row_count  (edge_row_count[2]),
    .edge_out_col_valid  (edge_col_valid[2]),
    .edge_out_col_count  (edge_col_count[2]),
    .edge_out_diag_valid (edge_diag_valid[2]),
    .edge_out_diag_data  (edge_diag_data[2]),
    .edge_in_row_valid   (edge_row_valid[0]),
    .edge_in_row_count   (edge_row_count[0]),
    .edge_in_col_valid   (edge_col_valid[3]),
    .edge_in_col_count   (edge_col_count[3]),
    .edge_in_diag_valid  (edge_diag_valid[1]),
    .edge_in_diag_data   (edge_diag_data[1]),
    .sum_valid           (sum_valid[2]),
    .sum_count           (sum_count[77:52]),
    .sum_charge          (sum_charge[77:52]),
    .sum_pixels          (sum_pixels[32:22]),
    .gain_valid          (gain_valid_quadrant[2]),
    .gain                (gain_quadrant[47:32]),
    .cfg_in_valid        (cfg_link_valid[2]),
    .cfg_in_data         (cfg_link_data[2]),
    .cfg_out_valid       (cfg_answer_valid[2]),
    .cfg_out_data        (cfg_answer_data[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4])
  );

  quadrant u_quad3 (
    .pix_clk             (pix_clk),
    .pix_rst_n           (pix_rst_sync_n),
    .in_frame_sync       (frame_flags_sync),
    .in_frame_first      (frame_flags_first),
    .in_frame_last       (frame_flags_last),
    .in_frame_hold       (frame_flags_hold),
    .in_frame_commit     (frame_flags_commit),
    .in_valid            (stream_valid[3]),
    .in_fill             (stream_fill[3]),
    .in_data             (stream_data[3]),
    .res_valid           (res_valid[3]),
    .res_last            (res_last[3]),
    .res_data            (res_data[191:144]),
    .edge_out_row_valid  (edge_row_valid[3]),
    .edge_out_row_count  (edge_row_count[3]),
    .edge_out_col_valid  (edge_col_valid[3]),
    .edge_out_col_count  (edge_col_count[3]),
    .edge_out_diag_valid (edge_diag_valid[3]),
    .edge_out_diag_data  (edge_diag_data[3]),
    .edge_in_row_valid   (edge_row_valid[1]),
    .edge_in_row_count   (edge_row_count[1]),
    .edge_in_col_valid   (edge_col_valid[2]),
    .edge_in_col_count   (edge_col_count[2]),
    .edge_in_diag_valid  (edge_diag_valid[0]),
    .edge_in_diag_data   (edge_diag_data[0]),
    .sum_valid           (sum_valid[3]),
    .sum_count           (sum_count[103:78]),
    .sum_charge          (sum_charge[103:78]),
    .sum_pixels          (sum_pixels[43:33]),
    .gain_valid          (gain_valid_quadrant[3]),
    .gain                (gain_quadrant[63:48]),
    .cfg_in_valid        (cfg_link_valid[3]),
    .cfg_in_data         (cfg_link_data[3]),
    .cfg_out_valid       (cfg_answer_valid[3]),
    .cfg_out_data        (cfg_answer_data[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6])
  );

  // Sums register, clocked only when a quadrant sends its sums
  logic [3:0]   sum_valid_solver;
  logic [103:0] sum_count_solver;
  logic [103:0] sum_charge_solver;
  logic [43:0]  sum_pixels_solver;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      sum_valid_solver <= '0;
    end else begin
      sum_valid_solver <= sum_valid;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_sum_register
    logic sum_clk;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (sum_valid[q]),
      .scan_mode (scan_mode),
      .gclk      (sum_clk)
    );

    logic [25:0] count_held;
    logic [25:0] charge_held;
    logic [10:0] pixels_held;

    always_ff @(posedge sum_clk) begin
      count_held <= sum_count[26*q +: 26];
      charge_held <= sum_charge[26*q +: 26];
      pixels_held <= sum_pixels[11*q +: 11];
    end

    assign sum_count_solver[26*q +: 26] = count_held;
    assign sum_charge_solver[26*q +: 26] = charge_held;
    assign sum_pixels_solver[11*q +: 11] = pixels_held;
  end

  // Cross-calibration solver
  logic        solver_on;
  logic [3:0]  filter_shift;
  logic [10:0] min_pixels;
  logic [63:0] manual_gain;
  logic [3:0]  gain_valid_solver;
  logic [63:0] gain_solver_out;

  gain_solver u_gain_solver (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_sync_n),
    .sum_valid    (sum_valid_solver),
    .sum_count    (sum_count_solver),
    .sum_charge   (sum_charge_solver),
    .sum_pixels   (sum_pixels_solver),
    .frame_broken (frame_broken),
    .solver_on    (solver_on),
    .filter_shift (filter_shift),
    .min_pixels   (min_pixels),
    .manual_gain  (manual_gain),
    .gain_valid   (gain_valid_solver),
    .gain         (gain_solver_out)
  );

  // Gain return register, the second of the two before the tap. The gains reset
  // to 1.0 like the solver's own state, so GAIN reads 0x4000 after reset.
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      gain_valid_quadrant <= '0;
    end else begin
      gain_valid_quadrant <= gain_valid_solver;
    end
  end

  // The gates are also open while reset is low, so that a simulation which
  // starts with reset already low still clears the gated flops.
  logic resetting;

  assign resetting = ~pix_rst_sync_n;

  for (genvar q = 0; q < 4; q++) begin : g_gain_register
    logic gain_clk;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (resetting | gain_valid_solver[q]),
      .scan_mode (scan_mode),
      .gclk      (gain_clk)
    );

    logic [15:0] gain_held;

    always_ff @(posedge gain_clk or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        gain_held <= 16'h4000;
      end else begin
        gain_held <= gain_solver_out[16*q +: 16];
      end
    end

    assign gain_quadrant[16*q +: 16] = gain_held;
  end

  // Pixel-side registers
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_index;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        ev_out_cut;
  logic        ev_out_drop_frame;
  logic        ev_out_drop_word;
  logic        ev_align_overflow;

  pix_regs u_pix_regs (
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .solver_on         (solver_on),
    .filter_shift      (filter_shift),
    .min_pixels        (min_pixels),
    .manual_gain       (manual_gain),
    .dwell_shadow      (dwell_shadow),
    .commit_req        (commit_req),
    .commit_pending    (commit_pending),
    .gain              (gain_quadrant),
    .ev_excess         (ev_excess),
    .ev_lag_fill       (ev_lag_fill),
    .ev_early_sync     (ev_early_sync),
    .ev_short_gap      (ev_short_gap),
    .ev_dropped        (ev_dropped),
    .ev_broken         (ev_broken),
    .ev_frame          (ev_frame),
    .ev_out_cut        (ev_out_cut),
    .ev_out_drop_frame (ev_out_drop_frame),
    .ev_out_drop_word  (ev_out_drop_word),
    .ev_align_overflow (ev_align_overflow)
  );

  // Output path
  logic         align_valid;
  logic         align_last;
  logic [191:0] align_data;
  logic         buffer_valid;
  logic         buffer_last;
  logic         buffer_bad;
  logic [191:0] buffer_data;
  logic         buffer_ready;

  out_align u_out_align (
    .clk        (pix_clk),
    .rst_n      (pix_rst_sync_n),
    .scan_mode  (scan_mode),
    .res_valid  (res_valid),
    .res_last   (res_last[0]),
    .res_data   (res_data),
    .word_valid (align_valid),
    .word_last  (align_last),
    .word_data  (align_data),
    .overflow   (ev_align_overflow)
  );

  out_buffer u_out_buffer (
    .clk               (pix_clk),
    .rst_n             (pix_rst_sync_n),
    .scan_mode         (scan_mode),
    .in_valid          (align_valid),
    .in_last           (align_last),
    .in_data           (align_data),
    .dwell_bad         (dwell_bad),
    .word_valid        (buffer_valid),
    .word_last         (buffer_last),
    .word_bad          (buffer_bad),
    .word_data         (buffer_data),
    .word_ready        (buffer_ready),
    .ev_out_cut        (ev_out_cut),
    .ev_out_drop_frame (ev_out_drop_frame),
    .ev_out_drop_word  (ev_out_drop_word)
  );

  out_stage u_out_stage (
    .clk       (pix_clk),
    .rst_n     (pix_rst_sync_n),
    .scan_mode (scan_mode),
    .in_valid  (buffer_valid),
    .in_last   (buffer_last),
    .in_bad    (buffer_bad),
    .in_data   (buffer_data),
    .in_ready  (buffer_ready),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_bad   (out_bad),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // AHB-Lite slave and configuration bridge
  logic        bridge_start;
  logic        bridge_write;
  logic [15:2] bridge_addr;
  logic        bridge_idle;
  logic        bridge_down;
  logic        bridge_busy;
  logic        bridge_done;
  logic        bridge_fail;
  logic [31:0] bridge_rdata;

  ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .rst_pin_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_start  (bridge_start),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_idle   (bridge_idle),
    .bridge_down   (bridge_down),
    .bridge_busy   (bridge_busy),
    .bridge_done   (bridge_done),
    .bridge_fail   (bridge_fail),
    .bridge_rdata  (bridge_rdata)
  );

  cfg_bridge u_cfg_bridge (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_sync_n),
    .start        (bridge_start),
    .start_write  (bridge_write),
    .start_addr   (bridge_addr),
    .start_wdata  (ahb_hwdata),
    .idle         (bridge_idle),
    .down         (bridge_down),
    .busy         (bridge_busy),
    .done         (bridge_done),
    .fail         (bridge_fail),
    .rdata        (bridge_rdata),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .link_valid   (cfg_link_valid),
    .link_data    (cfg_link_data),
    .answer_valid (cfg_answer_valid),
    .answer_data  (cfg_answer_data)
  );

  // The top's own chains 8 to 11 are stitched in the layout
  assign scan_out[11:8] = 4'd0;

endmodule
