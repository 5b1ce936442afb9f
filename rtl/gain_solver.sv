// Cross-calibration solver for the four quadrant gains. Each quadrant's frame sums are held until
// the shared divider takes them, oldest first and the lowest quadrant first among sums that arrived
// together. The radix-4 divider forms sum_count * 2^14 / sum_charge in one load cycle and eight
// steps, and two filter stages then update the quadrant's state G and send the rounded gain.
module gain_solver (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic [3:0]   sum_valid,
  input  logic [103:0] sum_count,
  input  logic [103:0] sum_charge,
  input  logic [43:0]  sum_pixels,
  input  logic [3:0]   frame_broken,
  input  logic         solver_on,
  input  logic [3:0]   filter_shift,
  input  logic [10:0]  min_pixels,
  input  logic [63:0]  manual_gain,
  output logic [3:0]   gain_valid,
  output logic [63:0]  gain
);

  localparam logic [1:0] MODE_MANUAL = 2'd0;
  localparam logic [1:0] MODE_KEEP = 2'd1;
  localparam logic [1:0] MODE_DIVIDE = 2'd2;

  logic [3:0]       pending;
  logic [3:0][25:0] held_count;
  logic [3:0][25:0] held_charge;
  logic [3:0]       held_usable;
  logic [3:0][3:0]  ahead;

  logic [3:0]       grant;
  logic             start;
  logic [1:0]       grant_index;
  logic [25:0]      pick_count;
  logic [25:0]      pick_charge;
  logic             pick_usable;

  logic [3:0]       steps_left;
  logic             first_step;
  logic [25:0]      remainder;
  logic [25:0]      divisor;
  logic [27:0]      divisor3;
  logic [15:0]      quotient;
  logic             overflow;
  logic [1:0]       divide_mode;
  logic [3:0]       divide_shift;
  logic [1:0]       divide_quadrant;
  logic             divide_done;

  logic [27:0]      partial;
  logic [27:0]      divisor2;
  logic [1:0]       digit;
  logic [25:0]      remainder_next;

  logic [3:0][23:0] state;
  logic [23:0]      filter_base;
  logic [15:0]      ratio;
  logic [24:0]      difference;
  logic [3:0]       shift;
  logic [24:0]      step;
  logic [24:0]      filter_step;
  logic [1:0]       filter_mode;
  logic [1:0]       filter_quadrant;
  logic             filter_go;

  logic [23:0]      update_base;
  logic [24:0]      rounded;

  // arrival
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending <= 4'd0;
      held_count <= '0;
      held_charge <= '0;
      held_usable <= 4'd0;
      ahead <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        pending[q] <= sum_valid[q] | (pending[q] & ~grant[q]);
        if (sum_valid[q]) begin
          held_count[q] <= sum_count[26*q +: 26];
          held_charge[q] <= sum_charge[26*q +: 26];
          held_usable[q] <= ~frame_broken[q] & (sum_pixels[11*q +: 11] >= min_pixels) & (sum_charge[26*q +: 26] != 26'd0);
        end
      end

      // ahead[i][j] says that i is served before j. A pair is written when the later of the two
      // arrives, so the rows of waiting quadrants always form one order.
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j) begin
            if (sum_valid[j]) begin
              ahead[i][j] <= ~sum_valid[i] | (i < j);
            end else if (sum_valid[i]) begin
              ahead[i][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // oldest waiting quadrant
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = pending[i] & (steps_left == 4'd0);
      for (int j = 0; j < 4; j++) begin
        if (i != j && pending[j] && ahead[j][i]) begin
          grant[i] = 1'b0;
        end
      end
    end
    start = |grant;
    grant_index = {grant[3] | grant[2], grant[3] | grant[1]};
    pick_count = '0;
    pick_charge = '0;
    pick_usable = 1'b0;
    for (int q = 0; q < 4; q++) begin
      pick_count = pick_count | ({26{grant[q]}} & held_count[q]);
      pick_charge = pick_charge | ({26{grant[q]}} & held_charge[q]);
      pick_usable = pick_usable | (grant[q] & held_usable[q]);
    end
  end

  // The first step divides sum_count itself, giving the two integer bits of the ratio. Each later
  // step divides four times the remainder.
  always_comb begin
    partial = first_step ? {2'b00, remainder} : {remainder, 2'b00};
    divisor2 = {1'b0, divisor, 1'b0};
    if (partial >= divisor3) begin
      digit = 2'd3;
      remainder_next = partial[25:0] - divisor3[25:0];
    end else if (partial >= divisor2) begin
      digit = 2'd2;
      remainder_next = partial[25:0] - divisor2[25:0];
    end else if (partial >= {2'b00, divisor}) begin
      digit = 2'd1;
      remainder_next = partial[25:0] - divisor;
    end else begin
      digit = 2'd0;
      remainder_next = partial[25:0];
    end
  end

  // A load and eight steps keep the divider for 9 cycles. Sums at the input in cycle c give
  // gain_valid in cycle c + 12, and each quadrant queued ahead adds 9 cycles. The load takes both
  // fields of CTRL that the update follows, solver_on and filter_shift, so that one update never
  // mixes an old and a new CTRL.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      steps_left <= 4'd0;
      first_step <= 1'b0;
      remainder <= 26'd0;
      divisor <= 26'd0;
      divisor3 <= 28'd0;
      quotient <= 16'd0;
      overflow <= 1'b0;
      divide_mode <= MODE_MANUAL;
      divide_shift <= 4'd0;
      divide_quadrant <= 2'd0;
      divide_done <= 1'b0;
    end else begin
      divide_done <= steps_left == 4'd1;
      if (start) begin
        steps_left <= 4'd8;
        first_step <= 1'b1;
        remainder <= pick_count;
        divisor <= pick_charge;
        divisor3 <= {2'b00, pick_charge} + {1'b0, pick_charge, 1'b0};
        overflow <= {2'b00, pick_count} >= {pick_charge, 2'b00};
        divide_quadrant <= grant_index;
        divide_shift <= (filter_shift > 4'd8) ? 4'd8 : filter_shift;
        if (!solver_on) begin
          divide_mode <= MODE_MANUAL;
        end else if (pick_usable) begin
          divide_mode <= MODE_DIVIDE;
        end else begin
          divide_mode <= MODE_KEEP;
        end
      end else if (steps_left != 4'd0) begin
        steps_left <= steps_left - 4'd1;
        first_step <= 1'b0;
        remainder <= remainder_next;
        quotient <= {quotient[13:0], digit};
      end
    end
  end

  // filter step
  always_comb begin
    filter_base = state[divide_quadrant];
    ratio = overflow ? 16'hFFFF : quotient;
    difference = {1'b0, ratio, 8'h00} - {1'b0, filter_base};
    shift = divide_shift;
    step = $signed(difference) >>> shift;
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      filter_step <= 25'd0;
      filter_mode <= MODE_MANUAL;
      filter_quadrant <= 2'd0;
      filter_go <= 1'b0;
    end else begin
      filter_go <= divide_done;
      if (divide_done) begin
        filter_step <= (divide_mode == MODE_DIVIDE) ? step : 25'd0;
        filter_mode <= divide_mode;
        filter_quadrant <= divide_quadrant;
      end
    end
  end

  // State G never leaves 0 to 0xFFFF00, because each update moves it towards a target in that
  // range, so the rounded gain fits 16 bits without saturation.
  always_comb begin
    update_base = state[filter_quadrant];
    rounded = {1'b0, update_base} + filter_step + 25'd128;
  end

  // state and gain out
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      for (int q = 0; q < 4; q++) begin
        state[q] <= 24'h40_0000;
      end
      gain <= {4{16'h4000}};
      gain_valid <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        gain_valid[q] <= filter_go & (filter_quadrant == 2'(q));
        if (filter_go && filter_quadrant == 2'(q)) begin
          if (filter_mode == MODE_MANUAL) begin
            state[q] <= {manual_gain[16*q +: 16], 8'h00};
            gain[16*q +: 16] <= manual_gain[16*q +: 16];
          end else begin
            state[q] <= 24'({1'b0, update_base} + filter_step);
            gain[16*q +: 16] <= 16'(rounded >> 8);
          end
        end
      end
    end
  end

endmodule
