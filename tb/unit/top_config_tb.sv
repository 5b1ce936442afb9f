// Unit testbench of the top's configuration path: map load rate, and a commit across skewed streams
`timescale 1ns/1ps

module top_config_tb;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #3.90625 pix_clk = ~pix_clk;
  always #10 fab_clk = ~fab_clk;

  // Ports
  logic [3:0]       rx_valid = 4'd0;
  logic [3:0][57:0] rx_data = '0;
  logic             frame_sync = 1'b0;
  logic             out_valid;
  logic             out_ready = 1'b1;
  logic [191:0]     out_data;
  logic             out_last;
  logic             out_bad;
  logic             hsel = 1'b0;
  logic [15:0]      haddr = '0;
  logic [1:0]       htrans = 2'b00;
  logic             hwrite = 1'b0;
  logic [31:0]      hwdata = '0;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;
  logic [11:0]      scan_out;

  beatrice u_dut (
    .pix_clk (pix_clk), .pix_rst_n (pix_rst_n),
    .rx0_valid (rx_valid[0]), .rx1_valid (rx_valid[1]), .rx2_valid (rx_valid[2]), .rx3_valid (rx_valid[3]),
    .rx0_data (rx_data[0]), .rx1_data (rx_data[1]), .rx2_data (rx_data[2]), .rx3_data (rx_data[3]),
    .frame_sync (frame_sync),
    .out_valid (out_valid), .out_ready (out_ready), .out_data (out_data), .out_last (out_last), .out_bad (out_bad),
    .fab_clk (fab_clk), .fab_rst_n (fab_rst_n),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite), .ahb_hsize (3'd2),
    .ahb_hwdata (hwdata), .ahb_hready (hreadyout),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in (12'd0), .scan_out (scan_out)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("BENCH FAIL %0t: %s", $time, what);
    end
  endtask

  // AHB master, driving and sampling at the falling edge of fab_clk. A caller may come from the
  // pixel clock, whose falling edges meet those of fab_clk every 500 ns, so the task first waits for
  // a falling edge of its own to keep the address phase a whole cycle long.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data);
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    while (!hreadyout) @(negedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge fab_clk);
    error = hresp;
    read_data = hrdata;
    @(negedge fab_clk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic        error;
    logic [31:0] unused;
    transfer(1'b1, address, data, error, unused);
    check(!error, $sformatf("write of 0x%04h ends OKAY", address));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'h0, error, data);
    check(!error, $sformatf("read of 0x%04h ends OKAY", address));
  endtask

  task automatic wait_bridge_idle();
    logic [31:0] status;
    do begin
      read_word(16'h0004, status);
    end while (status[1:0] != 2'b00);
  endtask

  // Map load
  // Every half is written back to back, with the next address phase in the data phase of the write
  // before, which is the fastest that a master can post them. Half 1 holds gain 1.0 and half 0 holds
  // offset and tau 0.
  localparam int MAP_HALVES = 8192;
  localparam logic [15:0] MAP_GAIN = 16'h0100;

  realtime load_ns;
  int      load_waits;

  task automatic load_maps();
    realtime start;
    int      index;

    load_waits = 0;
    start = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 16'h8000;
    while (!hreadyout) @(negedge fab_clk);
    @(negedge fab_clk);
    for (index = 0; index < MAP_HALVES; index++) begin
      hwdata = index[0] ? {16'd0, MAP_GAIN} : 32'd0;
      if (index + 1 < MAP_HALVES) begin
        haddr = 16'h8000 | 16'((index + 1) << 2);
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      while (!hreadyout) begin
        load_waits++;
        @(negedge fab_clk);
      end
      check(!hresp, $sformatf("map write %0d ends OKAY", index));
      @(negedge fab_clk);
    end
    wait_bridge_idle();
    load_ns = $realtime - start;
  endtask

  // Streams
  // Every pixel has count 100 and charge 448, so with the loaded map the result is 7 under weight 0
  // (charge only), 100 under 0x8000 (count only) and 53 under the reset weight 0x4000. The rates stay
  // in segment 0. Stream 3 trails the others by SKEW cycles, the most that the rules allow.
  localparam int SKEW = 8;
  localparam logic [28:0] PIXEL = {13'd100, 16'd448};
  localparam logic [31:0] WEIGHT_HALF = 32'h0000_4000;
  localparam logic [31:0] WEIGHT_CHARGE = 32'h0000_0000;
  localparam logic [31:0] WEIGHT_COUNT = 32'h0000_8000;

  task automatic run_frame();
    @(negedge pix_clk);
    frame_sync = 1'b1;
    @(negedge pix_clk);
    frame_sync = 1'b0;
    for (int step = 0; step < 512 + SKEW; step++) begin
      for (int stream = 0; stream < 4; stream++) begin
        int beat;
        beat = (stream == 3) ? step - SKEW : step;
        rx_valid[stream] = beat >= 0 && beat < 512;
        rx_data[stream] = rx_valid[stream] ? {PIXEL, PIXEL} : 58'd0;
      end
      @(negedge pix_clk);
    end
    rx_valid = 4'd0;
    rx_data = '0;
    repeat (80) @(negedge pix_clk);
  endtask

  function automatic int table_of(input logic [23:0] value);
    case (value)
      24'd53:  return 0;
      24'd7:   return 1;
      24'd100: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] weight_of(input int table_id);
    case (table_id)
      1:       return WEIGHT_CHARGE;
      2:       return WEIGHT_COUNT;
      default: return WEIGHT_HALF;
    endcase
  endfunction

  // Output frames: every sum of a frame must come from one table, in all four quadrants
  int frame_tables [$];
  int frame_table = -2;
  int frame_words = 0;

  always @(posedge pix_clk) begin
    if (out_valid && out_ready) begin
      for (int sum = 0; sum < 8; sum++) begin
        int table_id;
        table_id = table_of(out_data[24 * sum +: 24]);
        if (frame_table == -2) begin
          frame_table = table_id;
        end
        if (table_id != frame_table || table_id < 0) begin
          failed++;
          if (failed < 20) begin
            $display("BENCH FAIL %0t: output word %0d, quadrant %0d sum %0d is %0d, frame started with table %0d",
                     $time, frame_words, sum / 2, sum % 2, out_data[24 * sum +: 24], frame_table);
          end
        end
      end
      frame_words++;
      if (out_last) begin
        if (out_bad || frame_words != 512) begin
          failed++;
          $display("BENCH FAIL %0t: output frame of %0d words, bad %0d", $time, frame_words, out_bad);
        end
        frame_tables.push_back(frame_table);
        frame_table = -2;
        frame_words = 0;
      end
    end
  end

  // Cycle of the frame start at the quadrants, and of the swept write on quadrant 0's link
  int cycle = 0;
  int sync_cycle = 0;
  int landing_cycle = 0;
  bit watch_landing = 1'b0;

  always @(posedge pix_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge pix_clk) begin
    if (u_dut.frame_flags_sync) begin
      sync_cycle = cycle;
    end
    if (watch_landing && u_dut.u_quad0.cfg_in_valid && u_dut.u_quad0.cfg_in_data == 16'h8000) begin
      landing_cycle = cycle;
    end
  end

  // Cycles in which pix_regs takes a COMMIT write and frame_seq accepts a frame_sync
  int commit_cycle = 0;
  int accept_cycle = 0;

  always @(negedge pix_clk) begin
    if (u_dut.u_pix_regs.write && u_dut.u_pix_regs.reg_index == 6'h02 && u_dut.u_pix_regs.reg_wdata[0]) begin
      commit_cycle = cycle;
    end
    if (u_dut.u_frame_seq.accept) begin
      accept_cycle = cycle;
    end
  end

  // Watchdog
  initial begin
    #30ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Sweep of the commit frame's start across a broadcast write, one pixel cycle a step
  localparam int SWEEP = 64;
  localparam int WRITE_DELAY = 46;

  // Sweep of a COMMIT write across the frame_sync of a frame that starts a dwell, one pixel cycle a
  // step. DWELL is 0, so every frame starts one.
  localparam int COMMIT_FIRST = 4;
  localparam int COMMIT_STEPS = 9;
  localparam int COMMIT_PASSES = 4;

  logic [4:0] distance_seen = '0;

  int active_table = 0;
  int old_frames = 0;
  int new_frames = 0;
  int latest_taken = -1000;
  int earliest_missed = 1000;
  int lowest_offset = 1000;
  int highest_offset = -1000;

  initial begin
    repeat (4) @(negedge fab_clk);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (12) @(negedge fab_clk);

    // Map load rate
    load_maps();
    $display("map load: %0d halves in %0.2f us, %0.2f ns a write (%0.2f pixel cycles, %0.2f fabric cycles), %0d wait states",
             MAP_HALVES, load_ns / 1000.0, load_ns / MAP_HALVES, load_ns / MAP_HALVES / 7.8125,
             load_ns / MAP_HALVES / 20.0, load_waits);
    $display("map load: %0d halves take %0.3f ms", MAP_HALVES, load_ns / 1.0e6);

    // A frame on the reset weights
    run_frame();
    repeat (600) @(negedge pix_clk);
    check(frame_tables.size() == 1 && frame_tables[0] == 0, "the first frame uses the reset weight table");

    for (int step = 0; step < SWEEP; step++) begin
      int new_table;
      int offset;
      int used;

      new_table = (active_table == 1) ? 2 : 1;
      write_word(16'h0200, weight_of(active_table));
      write_word(16'h0108, 32'h1);
      wait_bridge_idle();

      @(negedge pix_clk);
      watch_landing = 1'b1;
      fork
        begin
          repeat (step) @(negedge pix_clk);
          run_frame();
        end
        begin
          repeat (WRITE_DELAY) @(negedge pix_clk);
          write_word(16'h0200, weight_of(new_table));
        end
      join
      repeat (600) @(negedge pix_clk);
      watch_landing = 1'b0;

      offset = landing_cycle - sync_cycle;
      used = frame_tables[frame_tables.size() - 1];
      check(frame_tables.size() == step + 2, "one output frame for each frame");
      check(used == active_table || used == new_table,
            $sformatf("write %0d cycles from the frame start: the frame used table %0d", offset, used));
      if (used == new_table) begin
        new_frames++;
        latest_taken = (offset > latest_taken) ? offset : latest_taken;
      end else begin
        old_frames++;
        earliest_missed = (offset < earliest_missed) ? offset : earliest_missed;
      end
      lowest_offset = (offset < lowest_offset) ? offset : lowest_offset;
      highest_offset = (offset > highest_offset) ? offset : highest_offset;
      active_table = used;
    end

    $display("commit sweep: writes from %0d to %0d cycles after in_frame_sync, %0d frames on the new table, %0d on the old",
             lowest_offset, highest_offset, new_frames, old_frames);
    $display("commit sweep: latest write that took effect %0d, earliest that did not %0d", latest_taken, earliest_missed);
    check(lowest_offset <= -2 && highest_offset >= 40, "the sweep covers the commit frame's first 40 cycles");
    check(new_frames > 0 && old_frames > 0, "the sweep has writes on both sides of the commit");
    check(latest_taken < earliest_missed, "every write that lands before the commit takes effect, and no later one");

    // COMMIT across a frame_sync: only a frame_sync accepted two or more cycles after the write takes
    // the commit, and a later one stays pending for the next frame
    // Each pass moves the write by a quarter of a fab_clk period, so that together the passes meet
    // every distance around the boundary.
    lowest_offset = 1000;
    highest_offset = -1000;
    new_frames = 0;
    old_frames = 0;
    for (int step = 0; step < COMMIT_PASSES * COMMIT_STEPS; step++) begin
      int          new_table;
      int          distance;
      logic [31:0] pending;
      bit          taken;
      string       outcome;

      new_table = (active_table == 1) ? 2 : 1;
      write_word(16'h0200, weight_of(new_table));
      wait_bridge_idle();

      @(negedge pix_clk);
      fork
        begin
          repeat (COMMIT_FIRST + step % COMMIT_STEPS) @(negedge pix_clk);
          run_frame();
        end
        begin
          #(20.0 / COMMIT_PASSES * (step / COMMIT_STEPS));
          write_word(16'h0108, 32'h1);
        end
      join
      read_word(16'h0108, pending);
      repeat (600) @(negedge pix_clk);

      distance = accept_cycle - commit_cycle;
      taken = distance >= 2;
      outcome = "taken";
      if (pending[0]) begin
        outcome = "pending";
      end
      if (distance >= -1 && distance <= 3) begin
        distance_seen[distance + 1] = 1'b1;
      end
      $display("COMMIT write %0d cycles ahead of the accepted frame_sync: %s", distance, outcome);
      check(pending[0] == !taken, $sformatf("COMMIT written %0d cycles before the frame_sync reads %0d after the frame",
                                            distance, pending[0]));
      check(frame_tables[frame_tables.size() - 1] == (taken ? new_table : active_table),
            $sformatf("COMMIT written %0d cycles before the frame_sync: the frame used table %0d", distance,
                      frame_tables[frame_tables.size() - 1]));
      if (taken) begin
        new_frames++;
      end else begin
        old_frames++;
        run_frame();
        read_word(16'h0108, pending);
        repeat (600) @(negedge pix_clk);
        check(!pending[0] && frame_tables[frame_tables.size() - 1] == new_table,
              $sformatf("a commit left pending %0d cycles before a frame_sync goes to the next frame", distance));
      end
      active_table = new_table;
      lowest_offset = (distance < lowest_offset) ? distance : lowest_offset;
      highest_offset = (distance > highest_offset) ? distance : highest_offset;
    end
    $display("COMMIT sweep: writes from %0d to %0d cycles before the frame_sync, %0d taken by that frame, %0d by the next",
             lowest_offset, highest_offset, new_frames, old_frames);
    check(distance_seen == 5'b11111, $sformatf("the COMMIT sweep met the distances -1 to 3 as %b", distance_seen));

    $display("top_config_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
