// Beat counting, window timing and frame flags of one quadrant.
// Accepted beats go into a ten-stage delay line, whose output shifts the line buffer, and the edge
// pixels that the neighbours need leave from its first stage. When beat b + 17 leaves the delay line
// we issue the window of beat b, which reaches W0 two cycles later, 12 cycles after beat b + 17 was
// registered at the input. After beat 511 the last 17 windows are issued one a cycle, as if the beats
// had gone on without gaps.
module frame_ctrl (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        frame_sync,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic        frame_hold,
  input  logic        frame_commit,
  input  logic        beat_valid,
  input  logic        beat_fill,
  input  logic [57:0] beat_data,
  output logic        edge_out_row_valid,
  output logic [25:0] edge_out_row_count,
  output logic        edge_out_col_valid,
  output logic [12:0] edge_out_col_count,
  output logic        edge_out_diag_valid,
  output logic [3:0]  edge_out_diag_data,
  output logic        shift_enable,
  output logic [57:0] shift_data,
  output logic [8:0]  next_beat,
  output logic        commit_load,
  output logic        w0_valid,
  output logic        w0_frame_first,
  output logic        w0_frame_last,
  output logic        w0_dwell_first,
  output logic        w0_dwell_last,
  output logic        w0_hold,
  output logic [8:0]  w0_beat
);

  localparam int DELAY = 10;
  localparam logic [9:0] ROW_LAG = 10'd17;
  localparam logic [9:0] FRAME_BEATS = 10'd512;

  // Beats of the open frame
  logic        frame_open;
  logic [8:0]  beat_count;
  logic        accept;
  logic [57:0] pixels;

  assign accept = beat_valid & frame_open;
  assign pixels = beat_fill ? 58'd0 : beat_data;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_open <= 1'b0;
      beat_count <= 9'd0;
    end else if (frame_sync) begin
      frame_open <= 1'b1;
      beat_count <= 9'd0;
    end else if (accept) begin
      frame_open <= beat_count != 9'd511;
      beat_count <= beat_count + 9'd1;
    end
  end

  // Frame flags
  // frame_sync comes at least 40 cycles after the last beat, when the last window of the frame
  // before has already left W0, so the flags can drive W0 directly. The commit reaches the active
  // settings two cycles after frame_sync, after the frame before has passed every stage that
  // reads them and 28 cycles before the new frame's first window.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      w0_dwell_first <= 1'b0;
      w0_dwell_last <= 1'b0;
      w0_hold <= 1'b0;
      commit_load <= 1'b0;
    end else begin
      commit_load <= frame_sync & frame_commit;
      if (frame_sync) begin
        w0_dwell_first <= frame_first;
        w0_dwell_last <= frame_last;
        w0_hold <= frame_hold;
      end
    end
  end

  // Delay line
  logic [DELAY:1] delay_valid;
  logic [57:0]    delay_data [1:DELAY];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-1:1], accept};
    end
  end

  always_ff @(posedge pix_clk) begin
    delay_data[1] <= pixels;
    for (int stage = 2; stage <= DELAY; stage++) begin
      delay_data[stage] <= delay_data[stage-1];
    end
  end

  // Edge pixels for the neighbours
  // The row and column words are driven from the delay line's first stage, and only their valids are
  // flops of their own. The receivers count the valids from frame_sync to know the position.
  logic        row_zero;
  logic        column_zero;
  logic        corner;
  logic [1:0]  corner_left;
  logic [15:0] corner_shift;

  assign row_zero = beat_count[8:4] == 5'd0;
  assign column_zero = beat_count[3:0] == 4'd0;
  assign corner = row_zero & column_zero;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      edge_out_row_valid <= 1'b0;
      edge_out_col_valid <= 1'b0;
      edge_out_diag_valid <= 1'b0;
      corner_left <= 2'd0;
    end else begin
      edge_out_row_valid <= accept & row_zero;
      edge_out_col_valid <= accept & column_zero;
      if (accept & corner) begin
        edge_out_diag_valid <= 1'b1;
        corner_left <= 2'd3;
      end else begin
        edge_out_diag_valid <= corner_left != 2'd0;
        corner_left <= corner_left - {1'b0, corner_left != 2'd0};
      end
    end
  end

  assign edge_out_row_count = {delay_data[1][57:45], delay_data[1][28:16]};
  assign edge_out_col_count = delay_data[1][28:16];

  // The corner pixel goes out a nibble a cycle, low nibble first. The neighbour needs it once a frame
  // and, with the longest trail, still 11 cycles after the last nibble arrives.
  always_ff @(posedge pix_clk) begin
    if (accept & corner) begin
      corner_shift <= {3'd0, pixels[28:16]};
    end else begin
      corner_shift <= {4'd0, corner_shift[15:4]};
    end
  end

  assign edge_out_diag_data = corner_shift[3:0];

  // Window issue
  // The frame before is flushed 27 cycles after its last beat, well ahead of the next frame_sync.
  logic [9:0] shifted;
  logic [9:0] issued;
  logic [9:0] issued_next;
  logic       flush;
  logic       issue;

  assign flush = (shifted == FRAME_BEATS) & (issued != FRAME_BEATS);
  assign issue = (delay_valid[DELAY] & (shifted >= ROW_LAG)) | flush;
  assign issued_next = frame_sync ? 10'd0 : issued + {9'd0, issue};
  assign shift_enable = delay_valid[DELAY] | flush;
  assign shift_data = delay_data[DELAY];
  assign next_beat = issued_next[8:0];

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      shifted <= 10'd0;
      issued <= 10'd0;
    end else begin
      shifted <= frame_sync ? 10'd0 : shifted + {9'd0, delay_valid[DELAY]};
      issued <= issued_next;
    end
  end

  // Column sums, then W0
  logic       column_valid;
  logic [8:0] column_beat;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      column_valid <= 1'b0;
      w0_valid <= 1'b0;
      w0_frame_first <= 1'b0;
      w0_frame_last <= 1'b0;
    end else begin
      column_valid <= issue;
      w0_valid <= column_valid;
      w0_frame_first <= column_valid & (column_beat == 9'd0);
      w0_frame_last <= column_valid & (column_beat == 9'd511);
    end
  end

  always_ff @(posedge pix_clk) begin
    column_beat <= issued[8:0];
    w0_beat <= column_beat;
  end

endmodule
