// Counts and charges of the recent beats, and the neighbours' edge pixels, for the rate windows.
// The shift register moves on with every beat from the delay line and every flush cycle, so the
// window of beat b always finds beat b + 17 at the input and beats b + 16 down to b - 17 at fixed
// entries. The neighbours' row 0, column 0 and corner pixel stand in for the missing row or column on
// the inner edges, and past the outer edge the edge pixel is repeated. The neighbours send no
// position, so we count their row and column words from frame_sync.
module line_buffer (
  input  logic                  pix_clk,
  input  logic                  pix_rst_n,
  input  logic                  scan_mode,
  input  logic                  frame_sync,
  input  logic                  shift_enable,
  input  logic [57:0]           shift_data,
  input  logic [8:0]            next_beat,
  input  logic                  edge_row_valid,
  input  logic [25:0]           edge_row_count,
  input  logic                  edge_col_valid,
  input  logic [12:0]           edge_col_count,
  input  logic                  edge_diag_valid,
  input  logic [3:0]            edge_diag_data,
  output logic [2:0][2:0][12:0] even_window,
  output logic [2:0][2:0][12:0] odd_window,
  output logic [12:0]           even_late,
  output logic [12:0]           even_count,
  output logic [15:0]           even_charge,
  output logic [12:0]           odd_count,
  output logic [15:0]           odd_charge
);

  // Shift register
  // Before a shift, entry i holds beat b + 16 - i of the window being issued. Entries 0 to 17 keep
  // both pixels whole, because the charge is read one cycle later from entry 17. Older entries keep
  // counts only, and the last one only the odd column.
  logic        shift_clk;
  logic [57:0] recent [0:17];
  logic [25:0] older [18:32];
  logic [12:0] oldest;

  clock_gate u_shift_gate (
    .clk       (pix_clk),
    .enable    (shift_enable),
    .scan_mode (scan_mode),
    .gclk      (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    recent[0] <= shift_data;
    for (int entry = 1; entry <= 17; entry++) begin
      recent[entry] <= recent[entry-1];
    end
    older[18] <= {recent[17][57:45], recent[17][28:16]};
    for (int entry = 19; entry <= 32; entry++) begin
      older[entry] <= older[entry-1];
    end
    oldest <= older[32][25:13];
  end

  // Positions of the neighbours' next row and column words
  // Every quadrant gets exactly 512 beats after each frame_sync, so the neighbours send exactly 16 row
  // words and 32 column words a frame, all after our frame_sync and before the next.
  logic [3:0] row_pair;
  logic [4:0] column_row;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      row_pair <= 4'd0;
      column_row <= 5'd0;
    end else if (frame_sync) begin
      row_pair <= 4'd0;
      column_row <= 5'd0;
    end else begin
      row_pair <= row_pair + {3'd0, edge_row_valid};
      column_row <= column_row + {4'd0, edge_col_valid};
    end
  end

  // Neighbours' row 0
  logic [15:0][25:0] row_across;

  for (genvar pair = 0; pair < 16; pair++) begin : g_row_across
    logic        row_clk;
    logic [25:0] counts;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (edge_row_valid & (row_pair == 4'(pair))),
      .scan_mode (scan_mode),
      .gclk      (row_clk)
    );

    always_ff @(posedge row_clk) begin
      counts <= edge_row_count;
    end

    assign row_across[pair] = counts;
  end

  // Neighbours' column 0
  // Four rows are enough: a window needs three, and the neighbour is never more than one row further.
  logic [3:0][12:0] column_across;

  for (genvar slot = 0; slot < 4; slot++) begin : g_column_across
    logic        column_clk;
    logic [12:0] count;

    clock_gate u_gate (
      .clk       (pix_clk),
      .enable    (edge_col_valid & (column_row[1:0] == 2'(slot))),
      .scan_mode (scan_mode),
      .gclk      (column_clk)
    );

    always_ff @(posedge column_clk) begin
      count <= edge_col_count;
    end

    assign column_across[slot] = count;
  end

  // Diagonal neighbour, four nibbles low first
  logic        corner_clk;
  logic [15:0] corner_shift;
  logic [12:0] corner_across;

  clock_gate u_corner_gate (
    .clk       (pix_clk),
    .enable    (edge_diag_valid),
    .scan_mode (scan_mode),
    .gclk      (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_shift <= {edge_diag_data, corner_shift[15:4]};
  end

  assign corner_across = corner_shift[12:0];

  // Window position
  // The position and the neighbours' row 0 are taken one cycle ahead, from the index that the next
  // window will have, which keeps the 16-way read out of the column sums' cycle. The neighbour's row
  // 0 is stored more than 10 cycles before it is read.
  logic [4:0]  row;
  logic        top;
  logic        bottom;
  logic        left;
  logic        right;
  logic [25:0] above;
  logic [12:0] above_left;
  logic [12:0] above_right;

  always_ff @(posedge pix_clk) begin
    row <= next_beat[8:4];
    top <= next_beat[8:4] == 5'd0;
    bottom <= next_beat[8:4] == 5'd31;
    left <= next_beat[3:0] == 4'd0;
    right <= next_beat[3:0] == 4'd15;
    above <= row_across[next_beat[3:0]];
    above_left <= row_across[next_beat[3:0] - 4'd1][25:13];
    above_right <= row_across[next_beat[3:0] + 4'd1][12:0];
  end

  // Columns 2k - 1 to 2k + 2 in rows y - 1 to y + 1
  logic [12:0] up_left;
  logic [12:0] up_even;
  logic [12:0] up_odd;
  logic [12:0] up_right;
  logic [12:0] mid_left;
  logic [12:0] mid_even;
  logic [12:0] mid_odd;
  logic [12:0] mid_right;
  logic [12:0] low_left;
  logic [12:0] low_even;
  logic [12:0] low_odd;
  logic [12:0] low_right;

  always_comb begin
    if (left) begin
      up_left = top ? corner_across : column_across[row[1:0] - 2'd1];
    end else begin
      up_left = top ? above_left : oldest;
    end
    up_even = top ? above[12:0] : older[32][12:0];
    up_odd = top ? above[25:13] : older[32][25:13];
    if (right) begin
      up_right = up_odd;
    end else begin
      up_right = top ? above_right : older[31][12:0];
    end
  end

  always_comb begin
    mid_left = left ? column_across[row[1:0]] : recent[17][57:45];
    mid_even = recent[16][28:16];
    mid_odd = recent[16][57:45];
    mid_right = right ? mid_odd : recent[15][28:16];
  end

  // The pixel below-left of column 0 comes from the neighbour and is added one stage later.
  always_comb begin
    if (left) begin
      low_left = 13'd0;
    end else begin
      low_left = bottom ? mid_left : recent[1][57:45];
    end
    low_even = bottom ? mid_even : recent[0][28:16];
    low_odd = bottom ? mid_odd : recent[0][57:45];
    if (right) begin
      low_right = low_odd;
    end else begin
      low_right = bottom ? mid_right : shift_data[28:16];
    end
  end

  always_comb begin
    even_window[0] = {up_left, up_even, up_odd};
    even_window[1] = {mid_left, mid_even, mid_odd};
    even_window[2] = {low_left, low_even, low_odd};
    odd_window[0] = {up_even, up_odd, up_right};
    odd_window[1] = {mid_even, mid_odd, mid_right};
    odd_window[2] = {low_even, low_odd, low_right};
  end

  // Late neighbour pixel
  // The neighbour's column 0 one row below is the last edge pixel that a window needs. It is added
  // in the second stage and taken from the input register when it arrives in that very cycle, which
  // lets the neighbour's stream trail ours by up to 10 cycles.
  logic       late_left;
  logic [4:0] below_row;
  logic       arriving;

  always_ff @(posedge pix_clk) begin
    late_left <= left;
    below_row <= bottom ? row : row + 5'd1;
  end

  assign arriving = edge_col_valid & (column_row == below_row);

  always_comb begin
    if (!late_left) begin
      even_late = 13'd0;
    end else if (arriving) begin
      even_late = edge_col_count;
    end else begin
      even_late = column_across[below_row[1:0]];
    end
  end

  // Pixel of the window at W0
  // A window is issued with a shift, so one cycle later its beat sits in entry 17.
  always_ff @(posedge pix_clk) begin
    even_count <= recent[17][28:16];
    even_charge <= recent[17][15:0];
    odd_count <= recent[17][57:45];
    odd_charge <= recent[17][44:29];
  end

endmodule
