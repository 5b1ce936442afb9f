// Unit testbench of ahb_slave and cfg_bridge with models of pix_regs and the quadrants

`timescale 1ns/1ps

module cfg_bridge_tb;

  // Clocks and resets
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #3.90625 pix_clk = ~pix_clk;
  always #10 fab_clk = ~fab_clk;

  logic pix_rst_sync_n;
  logic fab_rst_sync_n;

  reset_sync u_pix_reset (.clk(pix_clk), .rst_n_in(pix_rst_n), .scan_mode(1'b0), .rst_n_out(pix_rst_sync_n));
  reset_sync u_fab_reset (.clk(fab_clk), .rst_n_in(fab_rst_n), .scan_mode(1'b0), .rst_n_out(fab_rst_sync_n));

  // AHB-Lite, one master and this slave, so HREADY is HREADYOUT
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hready;
  logic        other_slave = 1'b0;

  // other_slave stands for a second slave that holds the bus, so that an
  // address phase to this slave can complete while it is in reset
  assign hready = other_slave || hreadyout;

  // Bridge and units
  logic        bridge_start;
  logic        bridge_write;
  logic [15:2] bridge_addr;
  logic        bridge_idle;
  logic        bridge_down;
  logic        bridge_busy;
  logic        bridge_done;
  logic        bridge_fail;
  logic [31:0] bridge_rdata;
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_index;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [3:0]      link_valid;
  logic [3:0][15:0] link_data;
  logic [3:0]      answer_valid;
  logic [3:0][7:0] answer_data;

  ahb_slave u_slave (
    .clk (fab_clk), .rst_n (fab_rst_sync_n), .rst_pin_n (fab_rst_n),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
    .ahb_hsize (hsize), .ahb_hwdata (hwdata), .ahb_hready (hready),
    .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata),
    .bridge_start (bridge_start), .bridge_write (bridge_write), .bridge_addr (bridge_addr),
    .bridge_idle (bridge_idle), .bridge_down (bridge_down), .bridge_busy (bridge_busy),
    .bridge_done (bridge_done), .bridge_fail (bridge_fail), .bridge_rdata (bridge_rdata)
  );

  cfg_bridge u_bridge (
    .fab_clk (fab_clk), .fab_rst_n (fab_rst_sync_n),
    .start (bridge_start), .start_write (bridge_write), .start_addr (bridge_addr), .start_wdata (hwdata),
    .idle (bridge_idle), .down (bridge_down), .busy (bridge_busy), .done (bridge_done),
    .fail (bridge_fail), .rdata (bridge_rdata),
    .pix_clk (pix_clk), .pix_rst_n (pix_rst_sync_n),
    .reg_req (reg_req), .reg_write (reg_write), .reg_index (reg_index), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .link_valid (link_valid), .link_data (link_data), .answer_valid (answer_valid), .answer_data (answer_data)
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

  // pix_regs model: 64 words, acknowledged one cycle after the request
  logic [31:0] registers [64];
  int          register_writes = 0;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      for (int i = 0; i < 64; i++) begin
        registers[i] <= 32'h0;
      end
    end else begin
      reg_ack <= reg_req;
      if (reg_req && reg_write) begin
        registers[reg_index] <= reg_wdata;
        register_writes <= register_writes + 1;
      end
      if (reg_req) begin
        reg_rdata <= reg_write ? 32'h0 : registers[reg_index];
      end
    end
  end

  // Quadrant models: a request comes 16 bits a cycle (the write flag in
  // bit 15 over the address, then two data words of a write, low half
  // first, with no gap), one at a time. It is answered delay[q] cycles
  // after its last word, with one byte for a write and four for a read,
  // low first. Register words live in a small table and map halves in
  // another.
  int          delay [4] = '{4, 4, 4, 4};
  int          countdown [4];
  logic        busy [4];
  int          position [4];
  logic [15:0] received [4][3];
  logic        held_write [4];
  logic [12:0] held_addr [4];
  logic [31:0] held_wdata [4];
  int          answer_left [4];
  logic [31:0] answer_word [4];
  logic [31:0] quad_registers [4][64];
  logic [31:0] quad_map [4][int];
  int          quad_writes [4];
  int          protocol_errors = 0;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant_model
    always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
      if (!pix_rst_sync_n) begin
        busy[q] <= 1'b0;
        position[q] <= 0;
        answer_left[q] <= 0;
        answer_valid[q] <= 1'b0;
        answer_data[q] <= '0;
      end else begin
        // Request bytes
        if (link_valid[q]) begin
          received[q][position[q]] = link_data[q];
          if (busy[q] || position[q] > 2) begin
            protocol_errors <= protocol_errors + 1;
          end
          if ((position[q] == 0 && !link_data[q][15]) || position[q] == 2) begin
            busy[q] <= 1'b1;
            countdown[q] <= delay[q];
            held_write[q] <= received[q][0][15];
            held_addr[q] <= received[q][0][12:0];
            held_wdata[q] <= {received[q][2], received[q][1]};
            position[q] <= 0;
          end else begin
            position[q] <= position[q] + 1;
          end
        end else begin
          if (position[q] != 0) begin
            protocol_errors <= protocol_errors + 1;
          end
          position[q] <= 0;
        end

        // Answer bytes
        answer_valid[q] <= answer_left[q] > 0;
        answer_data[q] <= answer_word[q][7:0];
        if (answer_left[q] > 0) begin
          answer_left[q] <= answer_left[q] - 1;
          answer_word[q] <= answer_word[q] >> 8;
        end

        if (busy[q] && !link_valid[q] && countdown[q] > 1) begin
          countdown[q] <= countdown[q] - 1;
        end else if (busy[q] && !link_valid[q]) begin
          busy[q] <= 1'b0;
          answer_left[q] <= held_write[q] ? 1 : 4;
          if (held_write[q]) begin
            answer_word[q] <= 32'h0;
            quad_writes[q] <= quad_writes[q] + 1;
            if (held_addr[q][12]) begin
              quad_map[q][int'(held_addr[q][10:0])] <= held_wdata[q];
            end else begin
              quad_registers[q][held_addr[q][5:0]] <= held_wdata[q];
            end
          end else if (held_addr[q][12]) begin
            answer_word[q] <= quad_map[q].exists(int'(held_addr[q][10:0]))
                            ? quad_map[q][int'(held_addr[q][10:0])] : 32'hDEAD_0000;
          end else begin
            answer_word[q] <= quad_registers[q][held_addr[q][5:0]];
          end
        end
      end
    end
  end

  // AHB master. It drives and samples at the falling edge, so HREADY is
  // read as it stands before the rising edge that completes a phase. Every
  // call does one whole transfer and returns the response, the read data
  // and the number of wait states.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic error, output logic [31:0] read_data,
                          output int waits);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hready) @(negedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (!hready) begin
      waits++;
      @(negedge fab_clk);
    end
    error = hresp;
    read_data = hrdata;
    @(negedge fab_clk);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, output logic error,
                            output int waits);
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'd2, error, unused, waits);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data, output logic error,
                           output int waits);
    transfer(1'b0, address, 32'h0, 3'd2, error, data, waits);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  task automatic wait_bridge_idle();
    logic [31:0] status;
    logic        error;
    int          waits;
    int          tries = 0;
    do begin
      read_word(16'h0004, status, error, waits);
      tries++;
    end while (status[1:0] != 2'b00 && tries < 2000);
  endtask

  // Issue of the swept map write: quadrant 2, lane 0, word 7, half 0
  localparam logic [15:0] SWEPT_ADDRESS = 16'hC038;
  localparam logic [15:0] SWEPT_FIRST_WORD = 16'h900E;
  localparam logic [31:0] SWEPT_DATA = 32'h1234_5678;

  realtime issue_edge;
  bit      swept_issued;

  always @(negedge pix_clk) begin
    if (link_valid[2] && link_data[2] == SWEPT_FIRST_WORD) begin
      swept_issued = 1'b1;
      issue_edge = $realtime - 3.90625;
    end
  end

  task automatic align_phase();
    #(500.0 * ($floor($realtime / 500.0) + 1.0) + 5.0 - $realtime);
  endtask

  task automatic map_reset_sweep();
    realtime     reference;
    realtime     reset_time;
    logic [31:0] old_data;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          issued_trials;
    string       outcome;

    wait_bridge_idle();
    align_phase();
    swept_issued = 1'b0;
    reference = $realtime;
    write_word(SWEPT_ADDRESS, SWEPT_DATA, error, waits);
    wait_bridge_idle();
    check(swept_issued, "the reference map write was issued");
    reference = issue_edge - reference;

    issued_trials = 0;
    for (int phase = -4; phase <= 6; phase++) begin
      old_data = 32'hA000_0000 | 32'(phase + 8);
      write_word(SWEPT_ADDRESS, old_data, error, waits);
      wait_bridge_idle();
      swept_issued = 1'b0;

      // Half-cycle steps, each 1 ns before a rising or a falling pixel edge
      reset_time = reference + phase * 3.90625 - 1.0;
      align_phase();
      fork
        write_word(SWEPT_ADDRESS, SWEPT_DATA, error, waits);
        begin
          #(reset_time);
          fab_rst_n = 1'b0;
        end
      join
      wait_fab(3);
      fab_rst_n = 1'b1;
      wait_bridge_idle();
      write_word(16'h0004, 32'h4, error, waits);

      expected = swept_issued ? SWEPT_DATA : old_data;
      issued_trials += swept_issued ? 1 : 0;
      outcome = swept_issued ? "issued" : "not issued";
      read_word(SWEPT_ADDRESS, data, error, waits);
      $display("fabric reset %0.1f pixel cycles from the issue: %s, map half 0x%08h", phase / 2.0, outcome, data);
      check(!error && data == expected,
            $sformatf("fabric reset %0.1f pixel cycles from the issue: map half 0x%08h, expected 0x%08h (%s)",
                      phase / 2.0, data, expected, outcome));
    end
    $display("fabric reset around a map write: issued in %0d of 11 trials", issued_trials);
    check(issued_trials > 0 && issued_trials < 11, "the sweep has trials on both sides of the issue");
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  logic [31:0] data;
  logic        error;
  int          waits;
  int          writes_before;

  initial begin
    for (int q = 0; q < 4; q++) begin
      quad_writes[q] = 0;
      for (int i = 0; i < 64; i++) begin
        quad_registers[q][i] = 32'h0;
      end
    end

    // Reset release
    repeat (5) @(negedge fab_clk);
    pix_rst_n <= 1'b1;
    fab_rst_n <= 1'b1;
    wait_fab(12);

    check(hreadyout === 1'b1 && hresp === 1'b0, "the slave leaves reset with a known, ready bus");

    // Fabric-side registers
    read_word(16'h0000, data, error, waits);
    check(!error && data == 32'h4245_0100 && waits == 0, "ID reads 0x42450100 with no wait state");
    read_word(16'h0004, data, error, waits);
    check(!error && data == 32'h0 && waits == 0, "BRIDGE reads 0 once the bridge has recovered");

    // IDLE and BUSY transfers
    hsel = 1'b1;
    htrans = 2'b01;
    haddr = 16'h0100;
    @(negedge fab_clk);
    check(hreadyout && !hresp, "BUSY gets a zero-wait OKAY");
    htrans = 2'b00;
    @(negedge fab_clk);
    check(hreadyout && !hresp, "IDLE gets a zero-wait OKAY");
    hsel = 1'b0;
    @(negedge fab_clk);
    check(hreadyout && !hresp && register_writes == 0, "IDLE and BUSY reach nothing");

    // Errors
    transfer(1'b0, 16'h0000, 32'h0, 3'd1, error, data, waits);
    check(error && waits == 1, "halfword read ends with a two-cycle ERROR");
    transfer(1'b1, 16'h0102, 32'h0, 3'd2, error, data, waits);
    check(error, "unaligned write ends with ERROR");
    read_word(16'h0008, data, error, waits);
    check(error, "unmapped fabric address ends with ERROR");
    read_word(16'h0300, data, error, waits);
    check(error, "0x0300 is unmapped");
    read_word(16'h0800, data, error, waits);
    check(error, "0x0800 is unmapped");
    check(register_writes == 0, "no ERROR access reaches the pixel side");
    read_word(16'h0004, data, error, waits);
    check(data[2] == 1'b1, "BRIDGE.error is set");
    write_word(16'h0004, 32'h0000_0004, error, waits);
    read_word(16'h0004, data, error, waits);
    check(data[2] == 1'b0 && !error, "BRIDGE.error clears when written with 1");

    // Pixel-side register, posted write then read
    write_word(16'h0120, 32'h0000_0055, error, waits);
    check(!error && waits == 0, "a write to an idle bridge is posted with no wait state");
    read_word(16'h0120, data, error, waits);
    check(!error && data == 32'h55 && waits > 0, "pixel register reads back through the bridge");
    $display("pixel register read took %0d wait states", waits);

    // Two writes in a row, then a read of the first
    write_word(16'h0130, 32'h0000_1111, error, waits);
    write_word(16'h0134, 32'h0000_2222, error, waits);
    check(!error && waits > 0, "the second write waits for the first to be acknowledged");
    read_word(16'h0130, data, error, waits);
    check(data == 32'h1111, "first of two writes landed");
    read_word(16'h0134, data, error, waits);
    check(data == 32'h2222, "second of two writes landed");

    // Back-to-back pipelined writes: the second address phase meets the
    // first data phase
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 16'h0140;
    while (!hready) @(negedge fab_clk);
    @(negedge fab_clk);
    haddr = 16'h0144;
    hwdata = 32'h0000_3333;
    while (!hready) @(negedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_4444;
    waits = 0;
    while (!hready) begin
      waits++;
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    check(!hresp && waits > 0, "pipelined second write waits");
    read_word(16'h0140, data, error, waits);
    check(data == 32'h3333, "pipelined first write landed");
    read_word(16'h0144, data, error, waits);
    check(data == 32'h4444, "pipelined second write landed");

    // Broadcast write and read
    for (int q = 0; q < 4; q++) begin
      delay[q] = 3 + 5 * q;
    end
    write_word(16'h0208, 32'hA5A5_0008, error, waits);
    wait_bridge_idle();
    for (int q = 0; q < 4; q++) begin
      check(quad_registers[q][2] == 32'hA5A5_0008, $sformatf("broadcast write reached quadrant %0d", q));
    end
    quad_registers[0][3] = 32'h0000_0300;
    quad_registers[1][3] = 32'h0000_0301;
    read_word(16'h020C, data, error, waits);
    check(!error && data == 32'h300, "broadcast read returns quadrant 0");

    // One quadrant's register
    write_word(16'h0610, 32'h0000_0624, error, waits);
    wait_bridge_idle();
    check(quad_registers[2][4] == 32'h624 && quad_registers[1][4] == 32'h0,
          "0x0610 writes quadrant 2 index 4 only");
    read_word(16'h0710, data, error, waits);
    check(!error && data == 32'h0, "0x0710 reads quadrant 3 index 4");

    // Map halves: quadrant haddr[14:13], lane [12], word [11:3], half [2]
    write_word(16'hFFFC, 32'hCAFE_0001, error, waits);
    wait_bridge_idle();
    check(quad_map[3].exists(11'h7FF) && quad_map[3][11'h7FF] == 32'hCAFE_0001,
          "map write lands at lane 1, word 511, half 1 of quadrant 3");
    write_word(16'h8010, 32'hCAFE_0002, error, waits);
    wait_bridge_idle();
    check(quad_map[0].exists(11'h004) && quad_map[0][11'h004] == 32'hCAFE_0002,
          "map write lands at lane 0, word 2, half 0 of quadrant 0");
    read_word(16'hFFFC, data, error, waits);
    check(!error && data == 32'hCAFE_0001, "map half reads back");

    // A slow map access, as when the lane waits 576 cycles for a free slot
    delay[1] = 580;
    read_word(16'hA000, data, error, waits);
    check(!error && data == 32'hDEAD_0000, "slow map read returns");
    $display("map read with a 580-cycle quadrant took %0d wait states", waits);
    delay[1] = 4;

    // Pixel reset during a waiting read
    delay[2] = 200;
    fork
      begin
        read_word(16'hC000, data, error, waits);
      end
      begin
        wait_fab(20);
        pix_rst_n <= 1'b0;
        wait_fab(3);
        pix_rst_n <= 1'b1;
      end
    join
    check(error, "a read waiting when the pixel domain resets ends with ERROR");
    delay[2] = 4;

    // Access during a pixel reset, and in the first cycle after it
    pix_rst_n <= 1'b0;
    wait_fab(4);
    writes_before = register_writes;
    write_word(16'h0150, 32'h0000_0777, error, waits);
    check(error, "a write during a pixel reset ends with ERROR");
    read_word(16'h0004, data, error, waits);
    check(!error && data[1] == 1'b1, "BRIDGE.pix_reset is set during a pixel reset");
    pix_rst_n = 1'b1;
    write_word(16'h0150, 32'h0000_0888, error, waits);
    check(error, "a write in the first cycle after a pixel reset ends with ERROR");
    wait_fab(2);
    check(register_writes == writes_before, "nothing reached pix_regs during or right after the reset");
    wait_bridge_idle();
    read_word(16'h0004, data, error, waits);
    check(!error && data[1:0] == 2'b00, "the bridge recovers after a pixel reset");
    write_word(16'h0004, 32'h4, error, waits);
    write_word(16'h0150, 32'h0000_0999, error, waits);
    read_word(16'h0150, data, error, waits);
    check(!error && data == 32'h999, "access works after the pixel reset");

    // Short pixel reset pulse, shorter than a fabric cycle
    @(posedge pix_clk);
    pix_rst_n <= 1'b0;
    @(posedge pix_clk);
    pix_rst_n <= 1'b1;
    wait_fab(3);
    read_word(16'h0004, data, error, waits);
    check(data[1] == 1'b1, "the fabric side sees a pixel reset of one cycle");
    wait_bridge_idle();
    write_word(16'h0154, 32'h0000_0AAA, error, waits);
    read_word(16'h0154, data, error, waits);
    check(!error && data == 32'hAAA, "a short pixel reset is recovered from");

    // Fabric reset during a slow map write: the quadrant finishes it and
    // its acknowledge is dropped
    delay[3] = 300;
    wait_bridge_idle();
    writes_before = quad_writes[3];
    write_word(16'hE000, 32'hBEEF_0003, error, waits);
    check(!error && waits == 0, "slow map write is posted");
    wait_fab(5);
    fab_rst_n <= 1'b0;
    wait_fab(5);
    // Address phase in the first fabric cycle after the reset pin rises,
    // inside the synchronizer's tail, accepted while another slave holds
    // HREADY high. Masters are idle while the pin is low.
    fab_rst_n = 1'b1;
    other_slave = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = 16'h0000;
    hsize = 3'd2;
    @(negedge fab_clk);
    other_slave = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    #1;
    while (!hready) begin
      waits++;
      @(negedge fab_clk);
    end
    check(hresp, "an address phase in the fabric reset's tail ends with ERROR");
    @(negedge fab_clk);
    $display("reset-tail transfer held for %0d cycles", waits);
    read_word(16'h0000, data, error, waits);
    check(!error && data == 32'h4245_0100, "ID reads right after the fabric reset");
    read_word(16'h0004, data, error, waits);
    check(!error && data[2] == 1'b1, "the reset-tail ERROR set BRIDGE.error");
    wait_fab(8);
    read_word(16'h0004, data, error, waits);
    check(data[1:0] == 2'b01, "the bridge is busy, not down, while the quadrant finishes the old write");
    write_word(16'h015C, 32'h0000_0CCC, error, waits);
    check(!error && waits > 20, "a write after the fabric reset waits for the old write to finish");
    $display("write behind the old map write waited %0d cycles", waits);
    check(quad_writes[3] == writes_before + 1 && quad_map[3][0] == 32'hBEEF_0003,
          "the write issued before the fabric reset finished in the quadrant");
    read_word(16'h015C, data, error, waits);
    check(!error && data == 32'hCCC, "the waiting write landed");
    delay[3] = 4;
    wait_bridge_idle();
    write_word(16'h0158, 32'h0000_0BBB, error, waits);
    read_word(16'h0158, data, error, waits);
    check(!error && data == 32'hBBB, "access works after the fabric reset");

    // Fabric reset one pixel cycle before the pixel side issues a map
    // write, so that its clear comes while the data words are on the link:
    // the bridge still sends the whole request and the quadrant finishes it
    delay[2] = 20;
    wait_bridge_idle();
    writes_before = quad_writes[2];
    fork
      write_word(16'hC008, 32'hBEEF_0002, error, waits);
      begin
        @(posedge u_bridge.u_req_sync.meta);
        fab_rst_n = 1'b0;
      end
    join
    check(!error, "the map write was posted before the fabric reset");
    wait_fab(3);
    fab_rst_n = 1'b1;
    wait_bridge_idle();
    check(quad_writes[2] == writes_before + 1 && quad_map[2].exists(11'h002)
          && quad_map[2][11'h002] == 32'hBEEF_0002,
          "a map write on the link when the fabric reset came finished in the quadrant");
    delay[2] = 4;
    read_word(16'h0004, data, error, waits);
    write_word(16'h0004, 32'h4, error, waits);
    write_word(16'h015C, 32'h0000_0DDD, error, waits);
    read_word(16'h015C, data, error, waits);
    check(!error && data == 32'hDDD, "access works after a fabric reset in mid-request");

    // Fabric reset with no access in flight, then an access in the first
    // cycle after release
    fab_rst_n <= 1'b0;
    wait_fab(3);
    fab_rst_n = 1'b1;
    read_word(16'h0158, data, error, waits);
    check(error, "a pixel access in the first cycles after a fabric reset ends with ERROR");
    wait_bridge_idle();
    read_word(16'h0158, data, error, waits);
    check(!error && data == 32'hBBB, "pixel settings survive a fabric reset");

    // Fabric reset around the issue of a posted map write
    // Both clocks repeat their phases every 500 ns, so a write started at the same point of that period
    // is issued at the same pixel edge every time. A reference write finds that edge, and each trial
    // then pulls fab_rst_n low at its own offset from it, 2 cycles before to 3 cycles after.
    map_reset_sweep();

    check(protocol_errors == 0, "no quadrant got a second request while busy, or a request cut short");

    $display("cfg_bridge_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
