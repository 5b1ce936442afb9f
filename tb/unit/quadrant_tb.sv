// Unit testbench of quadrant: windows and rates, edge exchange, window sums, settings and map accesses
`timescale 1ns / 1ps

module quadrant_tb;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        in_frame_sync = 1'b0;
  logic        in_frame_first = 1'b0;
  logic        in_frame_last = 1'b0;
  logic        in_frame_hold = 1'b0;
  logic        in_frame_commit = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_fill = 1'b0;
  logic [57:0] in_data = 58'd0;
  logic        res_valid;
  logic        res_last;
  logic [47:0] res_data;
  logic        edge_out_row_valid;
  logic [25:0] edge_out_row_count;
  logic        edge_out_col_valid;
  logic [12:0] edge_out_col_count;
  logic        edge_out_diag_valid;
  logic [3:0]  edge_out_diag_data;
  logic        edge_in_row_valid = 1'b0;
  logic [25:0] edge_in_row_count = 26'd0;
  logic        edge_in_col_valid = 1'b0;
  logic [12:0] edge_in_col_count = 13'd0;
  logic        edge_in_diag_valid = 1'b0;
  logic [3:0]  edge_in_diag_data = 4'd0;
  logic        sum_valid;
  logic [25:0] sum_count;
  logic [25:0] sum_charge;
  logic [10:0] sum_pixels;
  logic        gain_valid = 1'b0;
  logic [15:0] gain = 16'd0;
  logic        cfg_in_valid = 1'b0;
  logic [15:0] cfg_in_data = 16'd0;
  logic        cfg_out_valid;
  logic [7:0]  cfg_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  always #3.90625 pix_clk = ~pix_clk;

  quadrant dut (.*);

  // A second configuration block on its own, for the status registers and for a map access that
  // waits longer than the quadrant's windows ever let it.
  logic        solo_in_valid = 1'b0;
  logic [15:0] solo_in_data = 16'd0;
  logic        solo_out_valid;
  logic [7:0]  solo_out_data;
  logic        solo_commit = 1'b0;
  logic [1:0]  solo_map_req;
  logic [1:0]  solo_map_ack = 2'b00;
  logic [1:0]  solo_qx_sat = 2'b00;
  logic [1:0]  solo_res_sat = 2'b00;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] solo_w0;
  logic [255:0] solo_slope;
  logic [16:0]  solo_win_lo;
  logic [16:0]  solo_win_hi;
  logic [1:0]   solo_rate_shift;
  logic [3:0]   solo_tau_shift;
  logic         solo_map_write;
  logic         solo_map_half;
  logic [8:0]   solo_map_addr;
  logic [31:0]  solo_map_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  quad_config u_solo (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .scan_mode      (1'b0),
    .cfg_in_valid   (solo_in_valid),
    .cfg_in_data    (solo_in_data),
    .cfg_out_valid  (solo_out_valid),
    .cfg_out_data   (solo_out_data),
    .commit_load    (solo_commit),
    .set_w0         (solo_w0),
    .set_slope      (solo_slope),
    .set_win_lo     (solo_win_lo),
    .set_win_hi     (solo_win_hi),
    .set_rate_shift (solo_rate_shift),
    .set_tau_shift  (solo_tau_shift),
    .map_req        (solo_map_req),
    .map_write      (solo_map_write),
    .map_half       (solo_map_half),
    .map_addr       (solo_map_addr),
    .map_wdata      (solo_map_wdata),
    .map_ack        (solo_map_ack),
    .map_rdata      ({32'hB1B1_0001, 32'hA0A0_0000}),
    .qx_sat         (solo_qx_sat),
    .res_sat        (solo_res_sat)
  );

  // Cycles and errors
  int cycle = 0;
  int errors = 0;
  int windows = 0;
  int results = 0;
  int sums = 0;

  always @(posedge pix_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // Detector model
  // We are quadrant 3 (south-east). Across the horizontal line is quadrant 1, across the vertical
  // line quadrant 2, and on the diagonal quadrant 0.
  int count_map[64][64];
  int charge_map[64][64];

  function automatic int detector_row(input int quadrant, input int row);
    return (quadrant < 2) ? 31 - row : 32 + row;
  endfunction

  function automatic int detector_column(input int quadrant, input int column);
    return (quadrant % 2 == 0) ? 31 - column : 32 + column;
  endfunction

  function automatic logic [25:0] beat_counts(input int quadrant, input int beat);
    int row;
    int column;
    row = beat / 16;
    column = 2 * (beat % 16);
    return {13'(count_map[detector_row(quadrant, row)][detector_column(quadrant, column + 1)]),
            13'(count_map[detector_row(quadrant, row)][detector_column(quadrant, column)])};
  endfunction

  function automatic logic [12:0] even_count(input int quadrant, input int beat);
    logic [25:0] counts;
    counts = beat_counts(quadrant, beat);
    return counts[12:0];
  endfunction

  function automatic logic [3:0] corner_nibble_of(input int quadrant, input int nibble);
    logic [15:0] corner;
    corner = {3'd0, even_count(quadrant, 0)};
    return corner[4 * nibble +: 4];
  endfunction

  function automatic int clamp(input int value);
    return (value < 0) ? 0 : (value > 63) ? 63 : value;
  endfunction

  function automatic int rate_at(input int row, input int column);
    int sum;
    sum = 0;
    for (int dy = -1; dy <= 1; dy++) begin
      for (int dx = -1; dx <= 1; dx++) begin
        sum += count_map[clamp(row + dy)][clamp(column + dx)];
      end
    end
    return sum;
  endfunction

  // Frame schedule
  typedef struct {
    int  gap_percent;
    int  fill_percent;
    int  count_limit;
    int  row_skew;
    int  column_skew;
    int  corner_skew;
    int  idle_after;
    bit  hold;
    bit  commit;
    bit  send_gain;
  } frame_plan_t;

  int       beat_cycle[512];
  int       edge_rows_seen = 0;
  int       edge_columns_seen = 0;
  int       edge_nibbles_seen = 0;
  bit       beat_fill[512];
  logic     frame_running = 1'b0;
  int       next_window = 0;
  longint   gain_sent = 0;
  int       gap_check = 0;

  // Each beat is driven after a falling edge and taken by the input register at the next rising
  // edge, so beat_cycle is the first cycle in which the input register holds it.
  function automatic int window_cycle(input int beat);
    if (beat <= 494) begin
      return beat_cycle[beat + 17] + 12;
    end
    return beat_cycle[511] + 12 + beat - 494;
  endfunction

  task automatic run_frame(input frame_plan_t plan);
    int beat_slot[512];
    int own_beat[int];
    int row_beat[int];
    int column_beat[int];
    int corner_nibble[int];
    int slot;
    int last_slot;

    // Pixels
    for (int row = 0; row < 64; row++) begin
      for (int column = 0; column < 64; column++) begin
        count_map[row][column] = $urandom_range(plan.count_limit);
        charge_map[row][column] = $urandom_range(65535);
      end
    end

    // Slots of this frame's beats and of the neighbours' edge outputs, counted from frame_sync
    slot = 10;
    for (int beat = 0; beat < 512; beat++) begin
      while (int'($urandom_range(99)) < plan.gap_percent) begin
        slot++;
      end
      beat_slot[beat] = slot;
      own_beat[slot] = beat;
      beat_fill[beat] = int'($urandom_range(99)) < plan.fill_percent;
      if (beat_fill[beat]) begin
        count_map[32 + beat / 16][32 + 2 * (beat % 16)] = 0;
        count_map[32 + beat / 16][33 + 2 * (beat % 16)] = 0;
        charge_map[32 + beat / 16][32 + 2 * (beat % 16)] = 0;
        charge_map[32 + beat / 16][33 + 2 * (beat % 16)] = 0;
      end
      if (beat < 16) begin
        row_beat[slot + 2 + plan.row_skew] = beat;
      end
      if (beat % 16 == 0) begin
        column_beat[slot + 2 + plan.column_skew] = beat;
      end
      if (beat == 0) begin
        for (int nibble = 0; nibble < 4; nibble++) begin
          corner_nibble[slot + 2 + plan.corner_skew + nibble] = nibble;
        end
      end
      slot++;
    end
    last_slot = beat_slot[511] + plan.idle_after;

    // Drive it
    @(negedge pix_clk);
    in_frame_sync = 1'b1;
    in_frame_first = 1'b1;
    in_frame_last = 1'b1;
    in_frame_hold = plan.hold;
    in_frame_commit = plan.commit;
    gap_check = plan.send_gain ? 1 : 0;
    for (int beat = 0; beat < 512; beat++) begin
      beat_cycle[beat] = cycle + beat_slot[beat] + 1;
    end
    next_window = 0;
    frame_running = 1'b1;
    edge_rows_seen = 0;
    edge_columns_seen = 0;
    edge_nibbles_seen = 0;
    for (int step = 1; step < last_slot; step++) begin
      @(negedge pix_clk);
      in_frame_sync = 1'b0;
      in_frame_first = 1'b0;
      in_frame_last = 1'b0;
      in_frame_hold = 1'b0;
      in_frame_commit = 1'b0;
      in_valid = own_beat.exists(step);
      in_fill = 1'b0;
      in_data = 58'({$urandom, $urandom});
      if (in_valid) begin
        in_fill = beat_fill[own_beat[step]];
        if (!in_fill) begin
          for (int half = 0; half < 2; half++) begin
            in_data[29 * half +: 29] = {13'(count_map[32 + own_beat[step] / 16][32 + 2 * (own_beat[step] % 16) + half]),
                                        16'(charge_map[32 + own_beat[step] / 16][32 + 2 * (own_beat[step] % 16) + half])};
          end
        end
      end
      edge_in_row_valid = row_beat.exists(step);
      edge_in_row_count = edge_in_row_valid ? beat_counts(1, row_beat[step]) : 26'($urandom);
      edge_in_col_valid = column_beat.exists(step);
      edge_in_col_count = edge_in_col_valid ? even_count(2, column_beat[step]) : 13'($urandom);
      edge_in_diag_valid = corner_nibble.exists(step);
      edge_in_diag_data = edge_in_diag_valid ? corner_nibble_of(0, corner_nibble[step]) : 4'($urandom);
    end
    if (edge_rows_seen != 16 || edge_columns_seen != 32 || edge_nibbles_seen != 4) begin
      fail($sformatf("edge words sent in the frame: %0d row, %0d column, %0d corner nibbles",
                     edge_rows_seen, edge_columns_seen, edge_nibbles_seen));
    end
  endtask

  // No control output is unknown once reset has acted, nor any data that is marked valid
  always @(negedge pix_clk) begin
    if (pix_rst_n && $isunknown({res_valid, res_last, edge_out_row_valid, edge_out_col_valid,
                                 edge_out_diag_valid, sum_valid, cfg_out_valid, scan_out, dut.w0_valid})) begin
      fail("unknown control output");
    end
    if ((dut.w0_valid && $isunknown({dut.w0_beat, dut.w0_rate, dut.w0_count, dut.w0_charge})) ||
        (edge_out_row_valid && $isunknown(edge_out_row_count)) ||
        (edge_out_col_valid && $isunknown(edge_out_col_count)) ||
        (edge_out_diag_valid && $isunknown(edge_out_diag_data)) ||
        (sum_valid && $isunknown({sum_count, sum_charge, sum_pixels})) ||
        (res_valid && $isunknown(res_data)) || (cfg_out_valid && $isunknown(cfg_out_data))) begin
      fail("unknown data");
    end
  end

  // Windows at W0, against the detector and the window timing
  always @(negedge pix_clk) begin
    if (dut.w0_valid) begin
      int row;
      int column;
      windows++;
      row = next_window / 16;
      column = 2 * (next_window % 16);
      if (!frame_running || next_window > 511) begin
        fail("window outside a frame");
      end else begin
        if (int'(dut.w0_beat) != next_window) begin
          fail($sformatf("window %0d came as beat %0d", next_window, dut.w0_beat));
        end
        if (cycle != window_cycle(next_window)) begin
          fail($sformatf("window %0d at cycle %0d, expected %0d", next_window, cycle, window_cycle(next_window)));
        end
        if (dut.w0_frame_first != (next_window == 0) || dut.w0_frame_last != (next_window == 511)) begin
          fail($sformatf("frame flags of window %0d", next_window));
        end
        for (int half = 0; half < 2; half++) begin
          if (int'(dut.w0_rate[half]) != rate_at(32 + row, 32 + column + half)) begin
            fail($sformatf("rate of beat %0d lane %0d: %0d, expected %0d", next_window, half, dut.w0_rate[half],
                           rate_at(32 + row, 32 + column + half)));
          end
          if (int'(dut.w0_count[half]) != count_map[32 + row][32 + column + half] ||
              int'(dut.w0_charge[half]) != charge_map[32 + row][32 + column + half]) begin
            fail($sformatf("pixel of beat %0d lane %0d", next_window, half));
          end
        end
      end
      next_window++;
    end
  end

  // Edge outputs, one cycle after the input register took the beat, zero where filled: the row words
  // of beats 0 to 15, the column word of each row's first beat, and the corner in four nibbles
  always @(negedge pix_clk) begin
    if (edge_out_row_valid) begin
      if (!frame_running || edge_rows_seen > 15 || cycle != beat_cycle[edge_rows_seen] + 1) begin
        fail($sformatf("row word %0d at cycle %0d", edge_rows_seen, cycle));
      end else if (edge_out_row_count != beat_counts(3, edge_rows_seen)) begin
        fail($sformatf("row word counts of beat %0d", edge_rows_seen));
      end
      edge_rows_seen++;
    end
    if (edge_out_col_valid) begin
      if (!frame_running || edge_columns_seen > 31 || cycle != beat_cycle[16 * edge_columns_seen] + 1) begin
        fail($sformatf("column word %0d at cycle %0d", edge_columns_seen, cycle));
      end else if (edge_out_col_count != even_count(3, 16 * edge_columns_seen)) begin
        fail($sformatf("column word count of row %0d", edge_columns_seen));
      end
      edge_columns_seen++;
    end
    if (edge_out_diag_valid) begin
      if (!frame_running || edge_nibbles_seen > 3 || cycle != beat_cycle[0] + 1 + edge_nibbles_seen) begin
        fail($sformatf("corner nibble %0d at cycle %0d", edge_nibbles_seen, cycle));
      end else if (edge_out_diag_data != corner_nibble_of(3, edge_nibbles_seen)) begin
        fail($sformatf("corner nibble %0d", edge_nibbles_seen));
      end
      edge_nibbles_seen++;
    end
  end

  // Window sums from the lanes' taps, due two cycles after the last pixel passes the tap
  longint tap_count_sum = 0;
  longint tap_charge_sum = 0;
  int     tap_pixels = 0;
  int     sum_due = -1;
  longint sum_count_due = 0;
  longint sum_charge_due = 0;
  int     sum_pixels_due = 0;
  int     results_in_frame = 0;

  always @(negedge pix_clk) begin
    if (dut.tap_valid[0]) begin
      if (dut.tap_frame_first[0]) begin
        tap_count_sum = 0;
        tap_charge_sum = 0;
        tap_pixels = 0;
      end
      for (int half = 0; half < 2; half++) begin
        if (dut.tap_in_window[half]) begin
          tap_count_sum += longint'(dut.tap_c_corr[half][23:6]);
          tap_charge_sum += longint'(dut.tap_q_cal[half][23:6]);
          tap_pixels++;
        end
      end
      if (dut.tap_frame_last[0]) begin
        sum_due = cycle + 2;
        sum_count_due = (tap_count_sum > 64'h3FF_FFFF) ? 64'h3FF_FFFF : tap_count_sum;
        sum_charge_due = (tap_charge_sum > 64'h3FF_FFFF) ? 64'h3FF_FFFF : tap_charge_sum;
        sum_pixels_due = tap_pixels;
      end
    end
    if (sum_valid != (cycle == sum_due)) begin
      fail($sformatf("sum_valid %0d, due at cycle %0d", sum_valid, sum_due));
    end
    if (sum_valid) begin
      sums++;
      if (longint'(sum_count) != sum_count_due || longint'(sum_charge) != sum_charge_due ||
          int'(sum_pixels) != sum_pixels_due) begin
        fail($sformatf("sums %0d %0d %0d, expected %0d %0d %0d", sum_count, sum_charge, sum_pixels,
                       sum_count_due, sum_charge_due, sum_pixels_due));
      end
    end
    if (res_valid) begin
      results++;
      results_in_frame++;
      if (res_data != {dut.lane_res_value[1], dut.lane_res_value[0]}) begin
        fail("result data");
      end
      if (res_last != (results_in_frame == 512)) begin
        fail($sformatf("res_last on result %0d", results_in_frame));
      end
      if (res_last) begin
        results_in_frame = 0;
      end
    end
  end

  // The solver's part: a new gain after each frame's sums, unless the plan holds it back
  always @(negedge pix_clk) begin
    if (sum_valid && gap_check != 0) begin
      fork
        begin
          repeat (8) @(negedge pix_clk);
          gain_valid = 1'b1;
          gain = 16'h4000 + 16'(sums);
          gain_sent = 64'h4000 + longint'(sums);
          @(negedge pix_clk);
          gain_valid = 1'b0;
          repeat (2) @(negedge pix_clk);
          if (longint'(dut.gain_pending) != gain_sent) begin
            fail("gain_pending");
          end
        end
      join_none
    end
  end

  // Configuration accesses
  // A request is a word with the write flag in bit 15 over the address, then for a write two data
  // words, low half first. A write takes effect WRITE_CYCLES after its first word is driven.
  localparam int WRITE_CYCLES = 3;

  task automatic access(input bit solo, input bit write, input logic [12:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int wait_cycles);
    logic [15:0] request[3];
    int          length;
    int          answer_bytes;

    request = '{{write, 2'd0, address}, data[15:0], data[31:16]};
    length = write ? 3 : 1;
    for (int index = 0; index < length; index++) begin
      @(negedge pix_clk);
      if (solo) begin
        solo_in_valid = 1'b1;
        solo_in_data = request[index];
      end else begin
        cfg_in_valid = 1'b1;
        cfg_in_data = request[index];
      end
    end
    @(negedge pix_clk);
    solo_in_valid = 1'b0;
    cfg_in_valid = 1'b0;
    solo_in_data = 16'($urandom);
    cfg_in_data = 16'($urandom);
    wait_cycles = 0;
    while (!(solo ? solo_out_valid : cfg_out_valid) && wait_cycles < 800) begin
      @(negedge pix_clk);
      wait_cycles++;
    end
    if (wait_cycles == 800) begin
      fail($sformatf("no answer for address 0x%04h", address));
    end
    answer_bytes = write ? 1 : 4;
    read_data = 32'd0;
    for (int index = 0; index < answer_bytes; index++) begin
      if (!(solo ? solo_out_valid : cfg_out_valid)) begin
        fail($sformatf("answer byte %0d of address 0x%04h missing", index, address));
      end
      read_data[8 * index +: 8] = solo ? solo_out_data : cfg_out_data;
      @(negedge pix_clk);
    end
    if (solo ? solo_out_valid : cfg_out_valid) begin
      fail($sformatf("answer of address 0x%04h too long", address));
    end
  endtask

  task automatic expect_read(input bit solo, input logic [12:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int          wait_cycles;
    access(solo, 1'b0, address, 32'd0, data, wait_cycles);
    if (data !== expected) begin
      fail($sformatf("read 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic write(input bit solo, input logic [12:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int          wait_cycles;
    access(solo, 1'b1, address, data, ignored, wait_cycles);
  endtask

  // Registers, settings and maps of the quadrant
  logic [31:0] weight[16];
  logic [31:0] map_words[4];
  int          longest_map_wait = 0;

  // Every map word is written once before the frames, so that no pixel reads an unknown word.
  task automatic load_maps();
    for (int lane = 0; lane < 2; lane++) begin
      for (int word = 0; word < 512; word++) begin
        write(1'b0, 13'h1000 | 13'(lane * 'h400) | 13'(2 * word), $urandom);
        write(1'b0, 13'h1000 | 13'(lane * 'h400) | 13'(2 * word + 1), 32'($urandom_range(16'hFFFF)));
      end
    end
  endtask

  task automatic quadrant_registers();
    logic [31:0] data;
    int          wait_cycles;

    // Reset values, unmapped indexes
    for (int segment = 0; segment < 16; segment++) begin
      expect_read(1'b0, 13'(segment), 32'h0000_4000);
    end
    expect_read(1'b0, 13'd16, 32'd0);
    expect_read(1'b0, 13'd17, 32'h0001_FFFF);
    expect_read(1'b0, 13'd18, 32'h0000_0800);
    expect_read(1'b0, 13'd32, 32'd0);
    expect_read(1'b0, 13'd33, 32'd0);
    expect_read(1'b0, 13'd34, 32'd0);
    write(1'b0, 13'd19, 32'hFFFF_FFFF);
    expect_read(1'b0, 13'd19, 32'd0);
    expect_read(1'b0, 13'd63, 32'd0);

    // Shadow settings, which stay out of the active set until a commit
    for (int segment = 0; segment < 16; segment++) begin
      weight[segment] = $urandom;
      write(1'b0, 13'(segment), weight[segment]);
    end
    write(1'b0, 13'd16, 32'hFFFE_0123);
    write(1'b0, 13'd17, 32'h0001_2345);
    write(1'b0, 13'd18, 32'hFFFF_FFFF);
    for (int segment = 0; segment < 16; segment++) begin
      expect_read(1'b0, 13'(segment), weight[segment]);
    end
    expect_read(1'b0, 13'd16, 32'h0000_0123);
    expect_read(1'b0, 13'd17, 32'h0001_2345);
    expect_read(1'b0, 13'd18, 32'h0000_0F03);
    if (dut.set_w0 != {16{16'h4000}} || dut.set_win_hi != 17'h1FFFF || dut.set_tau_shift != 4'd8) begin
      fail("active settings changed without a commit");
    end

    // Map words, written by halves and read back while frames run
    for (int word = 0; word < 4; word++) begin
      map_words[word] = $urandom;
    end
    for (int word = 0; word < 4; word++) begin
      access(1'b0, 1'b1, 13'h1000 | 13'(word / 2 * 'h400) | 13'd6 | 13'(word % 2),
             map_words[word] & ((word % 2 == 1) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF), data, wait_cycles);
      if (wait_cycles > longest_map_wait) begin
        longest_map_wait = wait_cycles;
      end
    end
    for (int word = 0; word < 4; word++) begin
      access(1'b0, 1'b0, 13'h1000 | 13'(word / 2 * 'h400) | 13'd6 | 13'(word % 2), 32'd0, data, wait_cycles);
      if (data != (map_words[word] & ((word % 2 == 1) ? 32'h7FFF_FFFF : 32'hFFFF_FFFF))) begin
        fail($sformatf("map half %0d read 0x%08h", word, data));
      end
      if (wait_cycles > longest_map_wait) begin
        longest_map_wait = wait_cycles;
      end
    end
  endtask

  // Status, counters and a long map wait, on the block alone
  task automatic solo_registers();
    logic [31:0] data;
    int          wait_cycles;
    int          request_cycles;

    // The lane acknowledges a map read only after 700 cycles, and the request must simply stay up.
    fork
      access(1'b1, 1'b0, 13'h1400 | 13'd9, 32'd0, data, wait_cycles);
      begin
        while (!solo_map_req[1]) begin
          @(negedge pix_clk);
        end
        request_cycles = 0;
        while (request_cycles < 700) begin
          if (solo_map_req != 2'b10) begin
            fail($sformatf("map_req 0b%02b after %0d cycles of waiting", solo_map_req, request_cycles));
          end
          @(negedge pix_clk);
          request_cycles++;
        end
        solo_map_ack[1] = 1'b1;
        @(negedge pix_clk);
        solo_map_ack[1] = 1'b0;
        if (solo_map_req[1]) begin
          fail("map_req held after the acknowledge");
        end
      end
    join
    if (data != 32'hB1B1_0001) begin
      fail($sformatf("map read after a long wait gave 0x%08h", data));
    end
    expect_read(1'b1, 13'd32, 32'h0000_0000);
    expect_read(1'b1, 13'd34, 32'h0000_0000);

    // Sticky bits: a clear loses to a new event in the same cycle
    @(negedge pix_clk);
    solo_qx_sat = 2'b10;
    @(negedge pix_clk);
    solo_qx_sat = 2'b00;
    expect_read(1'b1, 13'd32, 32'h0000_0001);
    fork
      write(1'b1, 13'd32, 32'hFFFF_FFFF);
      begin
        repeat (WRITE_CYCLES + 1) @(negedge pix_clk);
        solo_qx_sat = 2'b01;
        @(negedge pix_clk);
        solo_qx_sat = 2'b00;
      end
    join
    expect_read(1'b1, 13'd32, 32'h0000_0001);
    write(1'b1, 13'd32, 32'h0000_0001);
    expect_read(1'b1, 13'd32, 32'h0000_0000);

    // Counters: both lanes count, a clear wins over a new event, the count stops at its top
    repeat (3) begin
      @(negedge pix_clk);
      solo_res_sat = 2'b11;
    end
    @(negedge pix_clk);
    solo_res_sat = 2'b00;
    expect_read(1'b1, 13'd33, 32'd6);
    fork
      write(1'b1, 13'd33, 32'd0);
      begin
        repeat (WRITE_CYCLES + 1) @(negedge pix_clk);
        solo_res_sat = 2'b01;
        @(negedge pix_clk);
        solo_res_sat = 2'b00;
      end
    join
    expect_read(1'b1, 13'd33, 32'd0);
    @(negedge pix_clk);
    solo_res_sat = 2'b11;
    repeat (32768) @(negedge pix_clk);
    solo_res_sat = 2'b00;
    expect_read(1'b1, 13'd33, 32'h0000_FFFF);
    write(1'b1, 13'd34, 32'd5);
    expect_read(1'b1, 13'd34, 32'd0);

    // A write cut after its first data word is neither done nor answered
    @(negedge pix_clk);
    solo_in_valid = 1'b1;
    solo_in_data = {1'b1, 2'd0, 13'd16};
    @(negedge pix_clk);
    solo_in_data = 16'hBEEF;
    @(negedge pix_clk);
    solo_in_valid = 1'b0;
    repeat (8) begin
      @(negedge pix_clk);
      if (solo_out_valid) begin
        fail("a cut request was answered");
      end
    end
    expect_read(1'b1, 13'd16, 32'd0);

    // A commit copies the shadow set
    write(1'b1, 13'd5, 32'h1234_5678);
    write(1'b1, 13'd18, 32'h0000_0502);
    if (solo_w0[95:80] != 16'h4000 || solo_tau_shift != 4'd8) begin
      fail("solo settings changed without a commit");
    end
    @(negedge pix_clk);
    solo_commit = 1'b1;
    @(negedge pix_clk);
    solo_commit = 1'b0;
    if (solo_w0[95:80] != 16'h5678 || solo_slope[95:80] != 16'h1234 || solo_tau_shift != 4'd5 ||
        solo_rate_shift != 2'd2) begin
      fail("solo commit");
    end
  endtask

  // Frames, with the quadrant's registers and maps accessed meanwhile
  frame_plan_t plan;
  bit          maps_loaded = 1'b0;
  bit          frames_done = 1'b0;
  bit          registers_done = 1'b0;

  initial begin
    repeat (5) @(negedge pix_clk);
    pix_rst_n = 1'b1;
  end

  initial begin
    repeat (10) @(negedge pix_clk);
    load_maps();
    maps_loaded = 1'b1;
    quadrant_registers();
    registers_done = 1'b1;
  end

  initial begin
    wait (maps_loaded);

    // Without gaps: every window exactly 29 cycles after its beat
    plan = '{gap_percent: 0, fill_percent: 0, count_limit: 8191, row_skew: 0, column_skew: 0,
             corner_skew: 0, idle_after: 64, hold: 0, commit: 0, send_gain: 1};
    run_frame(plan);
    for (int beat = 0; beat < 512; beat++) begin
      if (window_cycle(beat) != beat_cycle[beat] + 29) begin
        fail("window lag without gaps");
      end
    end

    // Gaps and filled beats, neighbours trailing by up to 10 cycles
    plan = '{gap_percent: 30, fill_percent: 5, count_limit: 8191, row_skew: 9, column_skew: 10,
             corner_skew: 9, idle_after: 64, hold: 0, commit: 0, send_gain: 0};
    run_frame(plan);

    // Neighbours ahead, and the shortest gap, which keeps the gain
    plan = '{gap_percent: 20, fill_percent: 0, count_limit: 255, row_skew: -9, column_skew: -9,
             corner_skew: -9, idle_after: 40, hold: 1, commit: 0, send_gain: 1};
    run_frame(plan);

    // The commit frame, full counts
    plan = '{gap_percent: 10, fill_percent: 0, count_limit: 8191, row_skew: 3, column_skew: -4,
             corner_skew: 8, idle_after: 64, hold: 0, commit: 1, send_gain: 1};
    run_frame(plan);
    if (dut.set_w0[15:0] != weight[0][15:0] || dut.set_slope[255:240] != weight[15][31:16] ||
        dut.set_win_lo != 17'h0_0123 || dut.set_win_hi != 17'h1_2345 || dut.set_rate_shift != 2'd3 ||
        dut.set_tau_shift != 4'd15) begin
      fail("active settings after the commit");
    end

    plan = '{gap_percent: 50, fill_percent: 2, count_limit: 8191, row_skew: -2, column_skew: 7,
             corner_skew: 0, idle_after: 100, hold: 0, commit: 0, send_gain: 1};
    run_frame(plan);

    // Our beats without gaps and every neighbour 10 cycles behind, the least time for the edge words
    plan = '{gap_percent: 0, fill_percent: 0, count_limit: 8191, row_skew: 10, column_skew: 10,
             corner_skew: 10, idle_after: 64, hold: 0, commit: 0, send_gain: 1};
    run_frame(plan);

    // Our beats without gaps and every neighbour 10 cycles ahead. A column word two rows below ours is
    // then already in the input register when a column-0 window reads its three neighbours.
    plan = '{gap_percent: 0, fill_percent: 0, count_limit: 8191, row_skew: -10, column_skew: -10,
             corner_skew: -10, idle_after: 64, hold: 0, commit: 0, send_gain: 1};
    run_frame(plan);
    frames_done = 1'b1;
  end

  initial begin
    wait (frames_done && registers_done);
    frame_running = 1'b0;
    solo_registers();

    $display("windows %0d, results %0d, sums %0d, longest map wait %0d cycles", windows, results, sums,
             longest_map_wait);
    if (windows != 7 * 512 || results != 7 * 512 || sums != 7) begin
      fail("counts of windows, results or sums");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
