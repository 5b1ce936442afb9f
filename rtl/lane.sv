// One lane calibrates each pixel, blends its count and charge, and sums the result over
// the dwell. We read the map word at W0 and have it back at W3, split every wide multiply
// into partial products and their sum in the next stage, tap the window sums at W7 and
// send a dwell's last results at W13. A map access from the configuration waits for a
// cycle without a pixel. The frame's flags are loaded once at its first pixel, and the later
// stages number their pixels with counters instead of carrying the beat.
module lane (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         w0_valid,
  input  logic         w0_frame_first,
  input  logic         w0_dwell_first,
  input  logic         w0_dwell_last,
  input  logic         w0_hold,          // keep the quadrant gain of the frame before
  input  logic [8:0]   w0_beat,
  input  logic [12:0]  w0_count,
  input  logic [15:0]  w0_charge,
  input  logic [16:0]  w0_rate,
  input  logic [255:0] set_w0,           // segment s at [16s+15:16s]
  input  logic [255:0] set_slope,
  input  logic [16:0]  set_win_lo,
  input  logic [16:0]  set_win_hi,
  input  logic [1:0]   set_rate_shift,
  input  logic [3:0]   set_tau_shift,
  input  logic [15:0]  gain_pending,
  input  logic         map_req,          // write flag, half, address and data held until map_ack
  input  logic         map_write,
  input  logic         map_half,         // 1: bits 63:32
  input  logic [8:0]   map_addr,
  input  logic [31:0]  map_wdata,
  output logic         map_ack,          // map_rdata is valid with it
  output logic [31:0]  map_rdata,
  output logic         tap_valid,
  output logic         tap_frame_first,
  output logic         tap_frame_last,
  output logic         tap_hold,
  output logic         tap_in_window,    // 0 for masked pixels
  output logic [23:0]  tap_c_corr,
  output logic [23:0]  tap_q_cal,
  output logic         qx_sat,
  output logic         res_valid,
  output logic         res_last,
  output logic         res_sat,
  output logic [23:0]  res_value
);

  // Map port arbitration
  logic        access_busy;
  logic        access_take;
  logic        access_read_1;
  logic        access_read_2;
  logic        access_high;
  logic        map_read;
  logic        map_write_now;
  logic [8:0]  map_address;
  logic [63:0] map_word;

  assign access_take = map_req & ~access_busy & ~w0_valid;
  assign map_read = access_take ? ~map_write : w0_valid;
  assign map_write_now = access_take & map_write;
  assign map_address = access_take ? map_addr : w0_beat;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      access_busy <= 1'b0;
      access_read_1 <= 1'b0;
      access_read_2 <= 1'b0;
      map_ack <= 1'b0;
    end else begin
      access_busy <= access_take | (access_busy & ~map_ack);
      access_read_1 <= access_take & ~map_write;
      access_read_2 <= access_read_1;
      map_ack <= map_write_now | access_read_2;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (access_take) begin
      access_high <= map_half;
    end
  end

  assign map_rdata = access_high ? map_word[63:32] : map_word[31:0];

  map_mem u_map_mem (
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .read       (map_read),
    .write      (map_write_now),
    .write_high (map_half),
    .address    (map_address),
    .write_data (map_wdata),
    .read_data  (map_word)
  );

  // Frame flags
  // Every pixel of a frame has the same dwell and hold flags, so we keep one copy a frame. It loads
  // when the frame's first pixel is at W0, by which time the frame before has left W13.
  logic frame_start;
  logic dwell_first;
  logic dwell_last;
  logic hold;

  assign frame_start = w0_valid & w0_frame_first;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      dwell_first <= 1'b0;
      dwell_last <= 1'b0;
      hold <= 1'b0;
    end else if (frame_start) begin
      dwell_first <= w0_dwell_first;
      dwell_last <= w0_dwell_last;
      hold <= w0_hold;
    end
  end

  // W1 to W3, map read in flight
  logic        valid_w1;
  logic        valid_w2;
  logic        valid_w3;
  logic        in_range_w1;
  logic        in_range_w2;
  logic        in_range_w3;
  logic [12:0] count_w1;
  logic [12:0] count_w2;
  logic [12:0] count_w3;
  logic [15:0] charge_w1;
  logic [15:0] charge_w2;
  logic [15:0] charge_w3;
  logic [16:0] rate_w1;
  logic [16:0] rate_w2;
  logic [16:0] rate_w3;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w1 <= 1'b0;
      valid_w2 <= 1'b0;
      valid_w3 <= 1'b0;
    end else begin
      valid_w1 <= w0_valid;
      valid_w2 <= valid_w1;
      valid_w3 <= valid_w2;
    end
  end

  always_ff @(posedge pix_clk) begin
    in_range_w1 <= (w0_rate >= set_win_lo) & (w0_rate <= set_win_hi);
    in_range_w2 <= in_range_w1;
    in_range_w3 <= in_range_w2;
    count_w1 <= w0_count;
    count_w2 <= count_w1;
    count_w3 <= count_w2;
    charge_w1 <= w0_charge;
    charge_w2 <= charge_w1;
    charge_w3 <= charge_w2;
    rate_w1 <= w0_rate;
    rate_w2 <= rate_w1;
    rate_w3 <= rate_w2;
  end

  // W3 to W4, tau * r products, q0, weight index
  logic        masked;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] tau_rate_low;
  logic [16:0] rate_scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] tau;
  logic [15:0] offset;
  logic [15:0] pixel_gain;
  logic [23:0] tau_rate_high;
  logic [16:0] charge_difference;
  logic [19:0] rate_shifted;
  logic        valid_w4;
  logic        in_window_w4;
  logic [12:0] count_w4;
  logic [15:0] q0_w4;
  logic [15:0] pixel_gain_w4;
  logic [15:0] tau_rate_low_w4;
  logic [23:0] tau_rate_high_w4;
  logic [3:0]  segment_w4;
  logic [7:0]  fraction_w4;

  assign tau = map_word[15:0];
  assign offset = map_word[31:16];
  assign pixel_gain = map_word[47:32];
  assign masked = map_word[63];

  assign tau_rate_low = tau * rate_w3[8:0];
  assign tau_rate_high = tau * rate_w3[16:9];
  assign charge_difference = {1'b0, charge_w3} - {1'b0, offset};
  assign rate_shifted = {3'b000, rate_w3} << set_rate_shift;
  assign rate_scaled = (rate_shifted[19:17] != 3'b000) ? 17'h1FFFF : rate_shifted[16:0];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w4 <= 1'b0;
      in_window_w4 <= 1'b0;
    end else begin
      valid_w4 <= valid_w3;
      in_window_w4 <= valid_w3 & in_range_w3 & ~masked;
    end
  end

  // A masked pixel enters the arithmetic with zero count and charge. Its c_corr,
  // q_cal, q_x and v then all come out as 0, and no mask bit has to travel further.
  always_ff @(posedge pix_clk) begin
    count_w4 <= masked ? 13'd0 : count_w3;
    q0_w4 <= (masked | charge_difference[16]) ? 16'd0 : charge_difference[15:0];
    pixel_gain_w4 <= pixel_gain;
    tau_rate_low_w4 <= tau_rate_low[24:9];
    tau_rate_high_w4 <= tau_rate_high;
    segment_w4 <= rate_scaled[16:13];
    fraction_w4 <= rate_scaled[12:5];
  end

  // W4 to W5, f, q_cal products
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] tau_rate;
  logic [23:0] q_gain_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] tau_rate_scaled;
  logic [20:0] tau_term;
  logic [21:0] f_sum;
  logic [23:0] q_gain_high;
  logic        valid_w5;
  logic        in_window_w5;
  logic [12:0] count_w5;
  logic [15:0] f_w5;
  logic [15:0] q_cal_low_w5;
  logic [23:0] q_cal_high_w5;
  logic [3:0]  segment_w5;
  logic [7:0]  fraction_w5;

  // tau_rate holds (tau * r) >> 9, and the remaining shift is 3 + tau_shift.
  assign tau_rate = {8'd0, tau_rate_low_w4} + tau_rate_high_w4;
  assign tau_rate_scaled = tau_rate[23:3];
  assign tau_term = tau_rate_scaled >> set_tau_shift;
  assign f_sum = {1'b0, tau_term} + 22'h4000;
  assign q_gain_low = q0_w4 * pixel_gain_w4[7:0];
  assign q_gain_high = q0_w4 * pixel_gain_w4[15:8];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w5 <= 1'b0;
      in_window_w5 <= 1'b0;
    end else begin
      valid_w5 <= valid_w4;
      in_window_w5 <= in_window_w4;
    end
  end

  always_ff @(posedge pix_clk) begin
    count_w5 <= count_w4;
    f_w5 <= (f_sum[21:16] != 6'd0) ? 16'hFFFF : f_sum[15:0];
    q_cal_low_w5 <= q_gain_low[23:8];
    q_cal_high_w5 <= q_gain_high;
    segment_w5 <= segment_w4;
    fraction_w5 <= fraction_w4;
  end

  // W5 to W6, q_cal, c_corr products
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] count_f_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] count_f_high;
  logic        valid_w6;
  logic        in_window_w6;
  logic [12:0] c_corr_low_w6;
  logic [20:0] c_corr_high_w6;
  logic [23:0] q_cal_w6;
  logic [3:0]  segment_w6;
  logic [7:0]  fraction_w6;

  assign count_f_low = count_w5 * f_w5[7:0];
  assign count_f_high = count_w5 * f_w5[15:8];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w6 <= 1'b0;
      in_window_w6 <= 1'b0;
    end else begin
      valid_w6 <= valid_w5;
      in_window_w6 <= in_window_w5;
    end
  end

  always_ff @(posedge pix_clk) begin
    c_corr_low_w6 <= count_f_low[20:8];
    c_corr_high_w6 <= count_f_high;
    q_cal_w6 <= {8'd0, q_cal_low_w5} + q_cal_high_w5;
    segment_w6 <= segment_w5;
    fraction_w6 <= fraction_w5;
  end

  // W6 to W7, c_corr and the window-sum tap
  logic [8:0]  tap_pixel;
  logic [20:0] c_corr_w7;
  logic [3:0]  segment_w7;
  logic [7:0]  fraction_w7;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      tap_valid <= 1'b0;
      tap_in_window <= 1'b0;
    end else begin
      tap_valid <= valid_w6;
      tap_in_window <= in_window_w6;
    end
  end

  always_ff @(posedge pix_clk) begin
    c_corr_w7 <= {8'd0, c_corr_low_w6} + c_corr_high_w6;
    tap_q_cal <= q_cal_w6;
    segment_w7 <= segment_w6;
    fraction_w7 <= fraction_w6;
  end

  assign tap_c_corr = {3'b000, c_corr_w7};

  // Pixel number at the tap
  // This counter and those at W9 and W12 restart at the frame's first pixel at W0, when W1 to W13
  // are empty, and count the valid pixels that pass their stage. frame_ctrl issues exactly 512
  // windows a frame in beat order and a pixel always wins the map port, so the count is the beat.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      tap_pixel <= 9'd0;
    end else if (frame_start) begin
      tap_pixel <= 9'd0;
    end else if (tap_valid) begin
      tap_pixel <= tap_pixel + 9'd1;
    end
  end

  assign tap_frame_first = tap_valid & (tap_pixel == 9'd0);
  assign tap_frame_last = tap_valid & (tap_pixel == 9'd511);
  assign tap_hold = hold;

  // W7 to W8, quadrant gain, q_x products, weight segment
  logic        gain_take;
  logic [15:0] gain_active;
  logic [15:0] gain_quadrant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] q_x_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] q_x_high;
  logic        valid_w8;
  logic [20:0] c_corr_w8;
  logic [23:0] q_x_low_w8;
  logic [31:0] q_x_high_w8;
  logic [15:0] w0_selected_w8;
  logic [15:0] slope_selected_w8;
  logic [7:0]  fraction_w8;

  // The first pixel of a frame already multiplies by the gain that it loads.
  assign gain_take = tap_frame_first & ~hold;
  assign gain_quadrant = gain_take ? gain_pending : gain_active;
  assign q_x_low = tap_q_cal * gain_quadrant[7:0];
  assign q_x_high = tap_q_cal * gain_quadrant[15:8];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      gain_active <= 16'h4000;
    end else if (gain_take) begin
      gain_active <= gain_pending;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w8 <= 1'b0;
    end else begin
      valid_w8 <= tap_valid;
    end
  end

  always_ff @(posedge pix_clk) begin
    c_corr_w8 <= c_corr_w7;
    q_x_low_w8 <= q_x_low[31:8];
    q_x_high_w8 <= q_x_high;
    w0_selected_w8 <= set_w0[16 * segment_w7 +: 16];
    slope_selected_w8 <= set_slope[16 * segment_w7 +: 16];
    fraction_w8 <= fraction_w7;
  end

  // W8 to W9, q_x and the weight before its limits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        q_x_sum;
  logic signed [25:0] weight_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               q_x_saturated;
  logic signed [25:0] weight_product;
  logic               valid_w9;
  logic [20:0]        c_corr_w9;
  logic [23:0]        q_x_w9;
  logic [17:0]        weight_w9;

  // q_x_sum holds (q_cal * gq) >> 8. q_x is its bits 29:6, or all ones when bits 31:30 are set.
  assign q_x_sum = {8'd0, q_x_low_w8} + q_x_high_w8;
  assign q_x_saturated = q_x_sum[31:30] != 2'b00;

  assign weight_product = $signed(slope_selected_w8) * $signed({1'b0, fraction_w8});
  assign weight_sum = weight_product + $signed({2'b00, w0_selected_w8, 8'h00});

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w9 <= 1'b0;
      qx_sat <= 1'b0;
    end else begin
      valid_w9 <= valid_w8;
      qx_sat <= valid_w8 & q_x_saturated;
    end
  end

  always_ff @(posedge pix_clk) begin
    c_corr_w9 <= c_corr_w8;
    q_x_w9 <= q_x_saturated ? 24'hFF_FFFF : q_x_sum[29:6];
    weight_w9 <= weight_sum[25:8];
  end

  // W9 to W10, weight limits and c_corr - q_x
  logic [15:0] weight_limited;
  logic        valid_w10;
  logic [23:0] q_x_w10;
  logic [24:0] difference_w10;
  logic [15:0] weight_w10;

  always_comb begin
    if (weight_w9[17]) begin
      weight_limited = 16'h0000;
    end else if (weight_w9[16:0] > 17'h08000) begin
      weight_limited = 16'h8000;
    end else begin
      weight_limited = weight_w9[15:0];
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w10 <= 1'b0;
    end else begin
      valid_w10 <= valid_w9;
    end
  end

  always_ff @(posedge pix_clk) begin
    q_x_w10 <= q_x_w9;
    difference_w10 <= {4'd0, c_corr_w9} - {1'b0, q_x_w9};
    weight_w10 <= weight_limited;
  end

  // Dwell memory, read from W9 and written from W12
  logic [8:0]  read_pixel;
  logic [8:0]  write_pixel;
  logic [31:0] dwell_word;
  logic [31:0] accumulator;
  logic        valid_w12;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_pixel <= 9'd0;
      write_pixel <= 9'd0;
    end else if (frame_start) begin
      read_pixel <= 9'd0;
      write_pixel <= 9'd0;
    end else begin
      if (valid_w9) begin
        read_pixel <= read_pixel + 9'd1;
      end
      if (valid_w12) begin
        write_pixel <= write_pixel + 9'd1;
      end
    end
  end

  dwell_mem u_dwell_mem (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .read          (valid_w9 & ~dwell_first),
    .read_address  (read_pixel),
    .read_data     (dwell_word),
    .write         (valid_w12),
    .write_address (write_pixel),
    .write_data    (accumulator)
  );

  // W10 to W11, v products
  // The limits of v are left out on purpose. With w at most 0x8000, v = (q_x * 2^15 + w * d) >> 15
  // always lies between q_x and c_corr, and the wrapping sums below give it exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [38:0] blend_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [30:0] blend_high;
  logic               valid_w11;
  logic [30:0]        blend_low_w11;
  logic [30:0]        blend_high_w11;

  assign blend_low = $signed(difference_w10) * $signed({1'b0, weight_w10[7:0]}) + $signed({q_x_w10, 15'd0});
  assign blend_high = $signed(difference_w10) * $signed({1'b0, weight_w10[15:8]});

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w11 <= 1'b0;
    end else begin
      valid_w11 <= valid_w10;
    end
  end

  always_ff @(posedge pix_clk) begin
    blend_low_w11 <= blend_low[38:8];
    blend_high_w11 <= blend_high;
  end

  // W11 to W12, v
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] blend_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] v_w12;

  assign blend_sum = blend_low_w11 + blend_high_w11;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      valid_w12 <= 1'b0;
    end else begin
      valid_w12 <= valid_w11;
    end
  end

  always_ff @(posedge pix_clk) begin
    v_w12 <= blend_sum[30:7];
  end

  // W12 to W13, accumulate, write back and emit
  logic result_saturated;

  assign accumulator = dwell_first ? {8'd0, v_w12} : dwell_word + {8'd0, v_w12};
  assign result_saturated = accumulator[31:30] != 2'b00;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_sat <= 1'b0;
    end else begin
      res_valid <= valid_w12 & dwell_last;
      res_last <= valid_w12 & dwell_last & (write_pixel == 9'd511);
      res_sat <= valid_w12 & dwell_last & result_saturated;
    end
  end

  always_ff @(posedge pix_clk) begin
    res_value <= result_saturated ? 24'hFF_FFFF : accumulator[29:6];
  end

endmodule
