// Pixel-side registers, counters and manual gains
module pix_regs (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        solver_on,
  output logic [3:0]  filter_shift,
  output logic [10:0] min_pixels,
  output logic [63:0] manual_gain,
  output logic [7:0]  dwell_shadow,
  output logic        commit_req,
  input  logic        commit_pending,
  input  logic [63:0] gain,
  input  logic        ev_excess,
  input  logic        ev_lag_fill,
  input  logic        ev_early_sync,
  input  logic        ev_short_gap,
  input  logic        ev_dropped,
  input  logic        ev_broken,
  input  logic        ev_frame,
  input  logic        ev_out_cut,
  input  logic        ev_out_drop_frame,
  input  logic        ev_out_drop_word,
  input  logic        ev_align_overflow
);

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] DWELL = 6'h01;
  localparam logic [5:0] COMMIT = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] BROKEN_COUNT = 6'h04;
  localparam logic [5:0] DROP_COUNT = 6'h05;
  localparam logic [5:0] OUT_DROP_WORDS = 6'h06;
  localparam logic [5:0] OUT_DROP_FRAMES = 6'h07;
  localparam logic [5:0] MIN_PIXELS = 6'h08;
  localparam logic [5:0] FRAME_COUNT = 6'h09;
  localparam logic [5:0] MANUAL_GAIN = 6'h0C;
  localparam logic [5:0] GAIN = 6'h10;

  logic [7:0]  status;
  logic [15:0] broken_count;
  logic [15:0] drop_count;
  logic [15:0] out_drop_words;
  logic [15:0] out_drop_frames;
  logic [31:0] frame_count;

  logic        write;
  logic [7:0]  status_set;
  logic [31:0] read_value;

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic [1:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign write = reg_req & reg_write;

  assign status_set = {ev_align_overflow, ev_out_drop_frame, ev_out_cut, ev_dropped, ev_short_gap,
                       ev_early_sync, ev_lag_fill, ev_excess};

  // settings
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      solver_on <= 1'b0;
      filter_shift <= 4'd4;
      dwell_shadow <= 8'd0;
      min_pixels <= 11'd64;
      manual_gain <= {4{16'h4000}};
      commit_req <= 1'b0;
    end else begin
      commit_req <= write & (reg_index == COMMIT) & reg_wdata[0];
      if (write && reg_index == CTRL) begin
        solver_on <= reg_wdata[0];
        filter_shift <= reg_wdata[11:8];
      end
      if (write && reg_index == DWELL) begin
        dwell_shadow <= reg_wdata[7:0];
      end
      if (write && reg_index == MIN_PIXELS) begin
        min_pixels <= reg_wdata[10:0];
      end
      for (int q = 0; q < 4; q++) begin
        if (write && reg_index == MANUAL_GAIN + 6'(q)) begin
          manual_gain[16*q +: 16] <= reg_wdata[15:0];
        end
      end
    end
  end

  // A write clears a counter even when an event comes in the same cycle, and a sticky bit that is
  // set and cleared together stays set.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status <= 8'd0;
      broken_count <= 16'd0;
      drop_count <= 16'd0;
      out_drop_words <= 16'd0;
      out_drop_frames <= 16'd0;
      frame_count <= 32'd0;
    end else begin
      if (write && reg_index == STATUS) begin
        status <= (status & ~reg_wdata[7:0]) | status_set;
      end else begin
        status <= status | status_set;
      end

      if (write && reg_index == BROKEN_COUNT) begin
        broken_count <= 16'd0;
      end else begin
        broken_count <= count_up(broken_count, {1'b0, ev_broken});
      end

      if (write && reg_index == DROP_COUNT) begin
        drop_count <= 16'd0;
      end else begin
        drop_count <= count_up(drop_count, {1'b0, ev_dropped});
      end

      if (write && reg_index == OUT_DROP_WORDS) begin
        out_drop_words <= 16'd0;
      end else begin
        out_drop_words <= count_up(out_drop_words, {1'b0, ev_out_drop_word});
      end

      // A cut frame and a frame dropped whole can be reported in the same cycle.
      if (write && reg_index == OUT_DROP_FRAMES) begin
        out_drop_frames <= 16'd0;
      end else begin
        out_drop_frames <= count_up(out_drop_frames, {1'b0, ev_out_cut} + {1'b0, ev_out_drop_frame});
      end

      frame_count <= frame_count + {31'd0, ev_frame};
    end
  end

  // read back
  always_comb begin
    read_value = 32'd0;
    case (reg_index)
      CTRL: read_value = {20'd0, filter_shift, 7'd0, solver_on};
      DWELL: read_value = {24'd0, dwell_shadow};
      COMMIT: read_value = {31'd0, commit_pending | commit_req};
      STATUS: read_value = {24'd0, status};
      BROKEN_COUNT: read_value = {16'd0, broken_count};
      DROP_COUNT: read_value = {16'd0, drop_count};
      OUT_DROP_WORDS: read_value = {16'd0, out_drop_words};
      OUT_DROP_FRAMES: read_value = {16'd0, out_drop_frames};
      MIN_PIXELS: read_value = {21'd0, min_pixels};
      FRAME_COUNT: read_value = frame_count;
      MANUAL_GAIN, MANUAL_GAIN + 6'd1, MANUAL_GAIN + 6'd2, MANUAL_GAIN + 6'd3: read_value = {16'd0, manual_gain[16*reg_index[1:0] +: 16]};
      GAIN, GAIN + 6'd1, GAIN + 6'd2, GAIN + 6'd3: read_value = {16'd0, gain[16*reg_index[1:0] +: 16]};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
