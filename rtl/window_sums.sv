// Frame sums of c_corr and q_cal over the in-window pixels of both lanes, for the gain solver
module window_sums #(
  parameter int LANES = 2
) (
  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  input  logic                   tap_valid,
  input  logic                   tap_frame_first,
  input  logic                   tap_frame_last,
  input  logic [LANES-1:0]       tap_in_window,
  input  logic [LANES-1:0][17:0] tap_count,
  input  logic [LANES-1:0][17:0] tap_charge,
  output logic                   sum_valid,
  output logic [25:0]            sum_count,
  output logic [25:0]            sum_charge,
  output logic [10:0]            sum_pixels
);

  // Both lanes of one beat
  logic [18:0] beat_count;
  logic [18:0] beat_charge;
  logic [1:0]  beat_pixels;

  always_comb begin
    beat_count = 19'd0;
    beat_charge = 19'd0;
    beat_pixels = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tap_in_window[lane]) begin
        beat_count = beat_count + {1'b0, tap_count[lane]};
        beat_charge = beat_charge + {1'b0, tap_charge[lane]};
        beat_pixels = beat_pixels + 2'd1;
      end
    end
  end

  logic        stage_first;
  logic        stage_last;
  logic [18:0] stage_count;
  logic [18:0] stage_charge;
  logic [1:0]  stage_pixels;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_count <= 19'd0;
      stage_charge <= 19'd0;
      stage_pixels <= 2'd0;
    end else begin
      stage_first <= tap_valid & tap_frame_first;
      stage_last <= tap_valid & tap_frame_last;
      stage_count <= beat_count;
      stage_charge <= beat_charge;
      stage_pixels <= beat_pixels;
    end
  end

  // Frame totals, saturated to 26 bits
  // Between frames the stage holds zeros, so the totals stay on the outputs until the next frame.
  logic [26:0] count_total;
  logic [26:0] charge_total;

  assign count_total = {1'b0, sum_count} + {8'd0, stage_count};
  assign charge_total = {1'b0, sum_charge} + {8'd0, stage_charge};

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sum_valid <= 1'b0;
      sum_count <= 26'd0;
      sum_charge <= 26'd0;
      sum_pixels <= 11'd0;
    end else begin
      sum_valid <= stage_last;
      if (stage_first) begin
        sum_count <= {7'd0, stage_count};
        sum_charge <= {7'd0, stage_charge};
        sum_pixels <= {9'd0, stage_pixels};
      end else begin
        sum_count <= count_total[26] ? 26'h3FF_FFFF : count_total[25:0];
        sum_charge <= charge_total[26] ? 26'h3FF_FFFF : charge_total[25:0];
        sum_pixels <= sum_pixels + {9'd0, stage_pixels};
      end
    end
  end

endmodule
