// Unit testbench of lane against the processing formulas
`timescale 1ns / 1ps

module lane_tb;

  // Cycles from a pixel at W0 to what it causes at the ports
  localparam longint TAP_DELAY = 7;
  localparam longint QX_DELAY = 9;
  localparam longint RESULT_DELAY = 13;
  localparam longint WRITE_ACK_DELAY = 1;
  localparam longint READ_ACK_DELAY = 3;

  logic         pix_clk = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic         w0_valid = 1'b0;
  logic         w0_frame_first = 1'b0;
  logic         w0_frame_last = 1'b0;
  logic         w0_dwell_first = 1'b0;
  logic         w0_dwell_last = 1'b0;
  logic         w0_hold = 1'b0;
  logic [8:0]   w0_beat = 9'd0;
  logic [12:0]  w0_count = 13'd0;
  logic [15:0]  w0_charge = 16'd0;
  logic [16:0]  w0_rate = 17'd0;
  logic [255:0] set_w0 = {16{16'h4000}};
  logic [255:0] set_slope = 256'd0;
  logic [16:0]  set_win_lo = 17'd0;
  logic [16:0]  set_win_hi = 17'h1FFFF;
  logic [1:0]   set_rate_shift = 2'd0;
  logic [3:0]   set_tau_shift = 4'd8;
  logic [15:0]  gain_pending = 16'h4000;
  logic         map_req = 1'b0;
  logic         map_write = 1'b0;
  logic         map_half = 1'b0;
  logic [8:0]   map_addr = 9'd0;
  logic [31:0]  map_wdata = 32'd0;
  logic         map_ack;
  logic [31:0]  map_rdata;
  logic         tap_valid;
  logic         tap_frame_first;
  logic         tap_frame_last;
  logic         tap_hold;
  logic         tap_in_window;
  logic [23:0]  tap_c_corr;
  logic [23:0]  tap_q_cal;
  logic         qx_sat;
  logic         res_valid;
  logic         res_last;
  logic         res_sat;
  logic [23:0]  res_value;

  always #3.90625 pix_clk = ~pix_clk;

  lane dut (.*);

  // Expected events
  typedef struct packed {
    longint     due;
    logic       frame_first;
    logic       frame_last;
    logic       dwell_first;
    logic       dwell_last;
    logic       hold;
    logic       masked;
    logic       in_window;
    logic [8:0] beat;
    logic [23:0] c_corr;
    logic [23:0] q_cal;
    logic [16:0] weight;
  } tap_entry_t;

  typedef struct packed {
    longint      due;
    logic        last;
    logic        saturated;
    logic [23:0] value;
  } result_entry_t;

  typedef struct packed {
    longint      due;
    logic        read;
    logic [31:0] data;
  } ack_entry_t;

  tap_entry_t    tap_queue[$];
  result_entry_t result_queue[$];
  ack_entry_t    ack_queue[$];
  longint        qx_queue[$];

  logic [63:0] map_model[512];
  longint      accumulator_model[512];
  longint      gain_model = 64'h4000;
  longint      cycle = 0;
  bit          access_taken = 1'b0;
  int          errors = 0;

  int pixels = 0;
  int masked_pixels = 0;
  int window_pixels = 0;
  int qx_saturations = 0;
  int results = 0;
  int result_saturations = 0;
  int map_reads = 0;
  int map_writes = 0;
  int longest_wait = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // Reference formulas
  function automatic void pixel_model(input logic [63:0] word, output tap_entry_t entry);
    longint tau;
    longint offset;
    longint pixel_gain;
    longint count;
    longint charge;
    longint rate;
    longint f;
    longint q0;
    longint rate_scaled;
    longint segment;
    longint fraction;
    longint w0;
    longint slope;
    longint weight;
    logic [7:0] table_base;

    tau = longint'(word[15:0]);
    offset = longint'(word[31:16]);
    pixel_gain = longint'(word[47:32]);
    count = longint'(w0_count);
    charge = longint'(w0_charge);
    rate = longint'(w0_rate);

    f = 64'h4000 + ((tau * rate) >> (12 + int'(set_tau_shift)));
    if (f > 64'hFFFF) begin
      f = 64'hFFFF;
    end
    q0 = (charge >= offset) ? charge - offset : 0;

    rate_scaled = rate << set_rate_shift;
    if (rate_scaled > 64'h1FFFF) begin
      rate_scaled = 64'h1FFFF;
    end
    segment = rate_scaled >> 13;
    fraction = (rate_scaled >> 5) & 255;
    table_base = 8'(segment * 16);
    w0 = longint'(set_w0[table_base +: 16]);
    slope = longint'($signed(set_slope[table_base +: 16]));
    weight = w0 + ((slope * fraction) >>> 8);
    if (weight < 0) begin
      weight = 0;
    end
    if (weight > 64'h8000) begin
      weight = 64'h8000;
    end

    entry.frame_first = w0_frame_first;
    entry.frame_last = w0_frame_last;
    entry.dwell_first = w0_dwell_first;
    entry.dwell_last = w0_dwell_last;
    entry.hold = w0_hold;
    entry.masked = word[63];
    entry.in_window = !entry.masked && rate >= longint'(set_win_lo) && rate <= longint'(set_win_hi);
    entry.beat = w0_beat;
    entry.c_corr = 24'((count * f) >> 8);
    entry.q_cal = 24'((q0 * pixel_gain) >> 8);
    entry.weight = 17'(weight);
  endfunction

  // Quadrant gain, blend and dwell sum, applied when the pixel is at the tap
  task automatic tap_model(input tap_entry_t entry, input longint now);
    longint q_x;
    longint c_corr;
    longint difference;
    longint v;
    longint result;
    bit     saturated;
    result_entry_t expected;

    if (entry.frame_first && !entry.hold) begin
      gain_model = longint'(gain_pending);
    end

    c_corr = longint'(entry.c_corr);
    q_x = (longint'(entry.q_cal) * gain_model) >> 14;
    saturated = q_x > 64'hFF_FFFF;
    if (saturated) begin
      q_x = 64'hFF_FFFF;
    end
    difference = c_corr - q_x;
    v = q_x + ((longint'(entry.weight) * difference) >>> 15);
    if (v < 0) begin
      v = 0;
    end
    if (v > 64'hFF_FFFF) begin
      v = 64'hFF_FFFF;
    end
    if (entry.masked) begin
      v = 0;
      saturated = 1'b0;
    end

    if (saturated) begin
      qx_queue.push_back(now + QX_DELAY - TAP_DELAY);
      qx_saturations++;
    end

    if (entry.dwell_first) begin
      accumulator_model[entry.beat] = v;
    end else begin
      accumulator_model[entry.beat] += v;
    end

    if (entry.dwell_last) begin
      result = accumulator_model[entry.beat] >> 6;
      expected.due = now + RESULT_DELAY - TAP_DELAY;
      expected.last = entry.frame_last;
      expected.saturated = result > 64'hFF_FFFF;
      expected.value = expected.saturated ? 24'hFF_FFFF : 24'(result);
      result_queue.push_back(expected);
      results++;
      if (expected.saturated) begin
        result_saturations++;
      end
    end
  endtask

  // Model step on the inputs of the cycle that ends at this edge
  always @(posedge pix_clk) begin
    tap_entry_t  entry;
    ack_entry_t  ack;
    bit          take;

    if (pix_rst_n) begin
      take = map_req && !access_taken && !w0_valid;

      if (w0_valid) begin
        pixel_model(map_model[w0_beat], entry);
        entry.due = cycle + TAP_DELAY;
        tap_queue.push_back(entry);
        pixels++;
        if (entry.masked) begin
          masked_pixels++;
        end
        if (entry.in_window) begin
          window_pixels++;
        end
      end

      if (take) begin
        access_taken = 1'b1;
        ack.read = !map_write;
        ack.due = cycle + (map_write ? WRITE_ACK_DELAY : READ_ACK_DELAY);
        ack.data = map_half ? map_model[map_addr][63:32] : map_model[map_addr][31:0];
        ack_queue.push_back(ack);
        if (map_write) begin
          if (map_half) begin
            map_model[map_addr][63:32] = map_wdata;
          end else begin
            map_model[map_addr][31:0] = map_wdata;
          end
          map_writes++;
        end else begin
          map_reads++;
        end
      end

      if (tap_queue.size() > 0 && tap_queue[0].due == cycle) begin
        tap_model(tap_queue.pop_front(), cycle);
      end

      if (ack_queue.size() > 0 && ack_queue[0].due == cycle) begin
        void'(ack_queue.pop_front());
        access_taken = 1'b0;
      end
    end
    cycle++;
  end

  // Output checks in the middle of each cycle
  always @(negedge pix_clk) begin
    tap_entry_t    tap;
    result_entry_t result;
    bit            tap_due;
    bit            qx_due;
    bit            result_due;
    bit            ack_due;

    if (!pix_rst_n) begin
      if (tap_valid || res_valid || map_ack || qx_sat) begin
        fail("control output high during reset");
      end
      tap_queue.delete();
      result_queue.delete();
      ack_queue.delete();
      qx_queue.delete();
      gain_model = 64'h4000;
      access_taken = 1'b0;
    end else begin
      tap_due = tap_queue.size() > 0 && tap_queue[0].due == cycle;
      if (tap_valid != tap_due) begin
        fail($sformatf("tap_valid %0b, expected %0b", tap_valid, tap_due));
      end
      if (tap_due && tap_valid) begin
        tap = tap_queue[0];
        if (tap_frame_first != tap.frame_first || tap_frame_last != tap.frame_last || tap_hold != tap.hold) begin
          fail($sformatf("tap flags of beat %0d", tap.beat));
        end
        if (tap_in_window != tap.in_window) begin
          fail($sformatf("tap_in_window %0b, expected %0b (beat %0d)", tap_in_window, tap.in_window, tap.beat));
        end
        if (!tap.masked && (tap_c_corr != tap.c_corr || tap_q_cal != tap.q_cal)) begin
          fail($sformatf("tap c_corr %h q_cal %h, expected %h %h (beat %0d)",
                         tap_c_corr, tap_q_cal, tap.c_corr, tap.q_cal, tap.beat));
        end
      end

      qx_due = qx_queue.size() > 0 && qx_queue[0] == cycle;
      if (qx_sat != qx_due) begin
        fail($sformatf("qx_sat %0b, expected %0b", qx_sat, qx_due));
      end
      if (qx_due) begin
        void'(qx_queue.pop_front());
      end

      result_due = result_queue.size() > 0 && result_queue[0].due == cycle;
      if (res_valid != result_due) begin
        fail($sformatf("res_valid %0b, expected %0b", res_valid, result_due));
      end
      if (result_due) begin
        result = result_queue.pop_front();
        if (res_valid && (res_value != result.value || res_sat != result.saturated || res_last != result.last)) begin
          fail($sformatf("result %h sat %0b last %0b, expected %h %0b %0b",
                         res_value, res_sat, res_last, result.value, result.saturated, result.last));
        end
      end

      ack_due = ack_queue.size() > 0 && ack_queue[0].due == cycle;
      if (map_ack != ack_due) begin
        fail($sformatf("map_ack %0b, expected %0b", map_ack, ack_due));
      end
      if (ack_due && map_ack && ack_queue[0].read && map_rdata != ack_queue[0].data) begin
        fail($sformatf("map_rdata %h, expected %h", map_rdata, ack_queue[0].data));
      end
    end
  end

  // Stimulus
  task automatic idle_pixel();
    w0_valid = 1'b0;
    w0_frame_first = 1'($urandom_range(1));
    w0_frame_last = 1'($urandom_range(1));
    w0_dwell_first = 1'($urandom_range(1));
    w0_dwell_last = 1'($urandom_range(1));
    w0_hold = 1'($urandom_range(1));
    w0_beat = 9'($urandom);
    w0_count = 13'($urandom);
    w0_charge = 16'($urandom);
    w0_rate = 17'($urandom);
  endtask

  task automatic send_frame(input bit dwell_first, input bit dwell_last, input bit hold, input int gap_percent,
                            input bit bright);
    for (int beat = 0; beat < 512; beat++) begin
      while (int'($urandom_range(99)) < gap_percent) begin
        idle_pixel();
        @(negedge pix_clk);
      end
      w0_valid = 1'b1;
      w0_frame_first = beat == 0;
      w0_frame_last = beat == 511;
      w0_dwell_first = dwell_first;
      w0_dwell_last = dwell_last;
      w0_hold = hold;
      w0_beat = 9'(beat);
      if (bright) begin
        w0_count = 13'h1FFF;
        w0_charge = 16'hFFFF;
        w0_rate = 17'($urandom);
      end else begin
        case ($urandom_range(3))
          0: w0_count = 13'($urandom_range(40));
          default: w0_count = 13'($urandom);
        endcase
        w0_charge = 16'($urandom);
        case ($urandom_range(7))
          0: w0_rate = 17'($urandom_range(2000));
          1: w0_rate = 17'($urandom_range(73719));
          2: w0_rate = set_win_lo - 17'($urandom_range(1));
          3: w0_rate = set_win_hi + 17'($urandom_range(1));
          default: w0_rate = 17'($urandom);
        endcase
      end
      @(negedge pix_clk);
    end
    idle_pixel();
    repeat (32) @(negedge pix_clk);
    if (!bright) begin
      gain_pending = 16'($urandom);
    end
    repeat (32 + $urandom_range(16)) @(negedge pix_clk);
  endtask

  task automatic send_dwell(input int frames, input int gap_percent, input bit bright);
    bit hold;
    for (int frame = 0; frame < frames; frame++) begin
      hold = !bright && $urandom_range(3) == 0;
      send_frame(frame == 0, frame == frames - 1, hold, gap_percent, bright);
    end
  endtask

  // A frame reads the map on at most 512 cycles in a row, which bounds the wait.
  task automatic map_access(input bit write, input bit half, input logic [8:0] address, input logic [31:0] data);
    int waited;
    map_req = 1'b1;
    map_write = write;
    map_half = half;
    map_addr = address;
    map_wdata = data;
    waited = 0;
    do begin
      @(negedge pix_clk);
      waited++;
    end while (!map_ack);
    map_req = 1'b0;
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    if (waited > 512 + int'(READ_ACK_DELAY) + 1) begin
      fail($sformatf("map access waited %0d cycles", waited));
    end
    map_write = 1'($urandom_range(1));
    map_half = 1'($urandom_range(1));
    map_addr = 9'($urandom);
    map_wdata = $urandom;
  endtask

  task automatic load_map(input bit bright);
    logic [31:0] low;
    logic [31:0] high;
    for (int address = 0; address < 512; address++) begin
      low = $urandom;
      high = $urandom;
      high[31] = $urandom_range(19) == 0;
      if (bright) begin
        low[31:16] = 16'd0;
        high[15:0] = 16'hFFFF;
      end
      map_access(1'b1, 1'b0, 9'(address), low);
      map_access(1'b1, 1'b1, 9'(address), high);
    end
  endtask

  task automatic random_settings();
    for (int segment = 0; segment < 16; segment++) begin
      case ($urandom_range(5))
        0: begin
          set_w0[16 * segment +: 16] = 16'($urandom_range(16'h8001, 16'h7FFF));
          set_slope[16 * segment +: 16] = 16'd0;
        end
        1: begin
          set_w0[16 * segment +: 16] = 16'($urandom);
          set_slope[16 * segment +: 16] = 16'($urandom);
        end
        default: begin
          set_w0[16 * segment +: 16] = 16'($urandom_range(16'h8000));
          set_slope[16 * segment +: 16] = 16'($urandom);
        end
      endcase
    end
    set_win_lo = 17'($urandom_range(60000));
    set_win_hi = set_win_lo + 17'($urandom_range(60000));
    set_rate_shift = 2'($urandom);
    set_tau_shift = 4'($urandom);
  endtask

  bit traffic_on = 1'b0;

  task automatic map_traffic();
    while (traffic_on) begin
      repeat ($urandom_range(200)) @(negedge pix_clk);
      map_access(1'($urandom_range(1)), 1'($urandom_range(1)), 9'($urandom), $urandom);
    end
  endtask

  initial begin
    idle_pixel();
    repeat (4) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    repeat (2) @(negedge pix_clk);

    // Map load and read-back
    load_map(1'b0);
    for (int i = 0; i < 32; i++) begin
      map_access(1'b0, 1'($urandom_range(1)), 9'($urandom), 32'd0);
    end

    // Random dwells with map traffic
    traffic_on = 1'b1;
    fork
      map_traffic();
      begin
        for (int dwell = 0; dwell < 8; dwell++) begin
          random_settings();
          send_dwell($urandom_range(4, 1), $urandom_range(30), 1'b0);
          gain_pending = 16'($urandom_range(16'h8000, 16'h2000));
        end
        traffic_on = 1'b0;
      end
      begin
        while (traffic_on) begin
          @(negedge pix_clk);
          if ($urandom_range(149) == 0) begin
            gain_pending = 16'($urandom);
          end
        end
      end
    join
    repeat (20) @(negedge pix_clk);

    // Saturated charge with w = 0: 64 frames reach 0xFFFFFF exactly, 65 saturate
    load_map(1'b1);
    set_w0 = 256'd0;
    set_slope = 256'd0;
    gain_pending = 16'hFFFF;
    send_dwell(64, 0, 1'b1);
    send_dwell(65, 0, 1'b1);

    // Reset in mid-frame with a map read waiting, then a read that waits out a frame without gaps
    random_settings();
    load_map(1'b0);
    fork
      send_dwell(1, 0, 1'b0);
      begin
        repeat (200) @(negedge pix_clk);
        map_req = 1'b1;
        map_write = 1'b0;
        map_addr = 9'd17;
        repeat (100) @(negedge pix_clk);
        // Asserted just after the falling edge, so that the check at that edge still
        // sees the outputs from before the reset.
        #1 pix_rst_n = 1'b0;
      end
    join_any
    disable fork;
    map_req = 1'b0;
    idle_pixel();
    repeat (3) @(negedge pix_clk);
    pix_rst_n = 1'b1;
    fork
      send_dwell(2, 0, 1'b0);
      begin
        repeat (10) @(negedge pix_clk);
        map_access(1'b0, 1'b1, 9'd17, 32'd0);
      end
    join
    repeat (20) @(negedge pix_clk);

    if (tap_queue.size() != 0 || result_queue.size() != 0 || ack_queue.size() != 0 || qx_queue.size() != 0) begin
      fail("expected events never came");
    end

    $display("pixels %0d, masked %0d, in window %0d, q_x saturated %0d",
             pixels, masked_pixels, window_pixels, qx_saturations);
    $display("results %0d, saturated %0d, map reads %0d, map writes %0d, longest map wait %0d",
             results, result_saturations, map_reads, map_writes, longest_wait);
    if (errors == 0 && longest_wait > 500 && result_saturations > 0 && qx_saturations > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("lane_tb failed");
    end
    $finish;
  end

endmodule
