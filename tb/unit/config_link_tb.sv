// Unit testbench of a read over the whole configuration path, from the AHB slave to quad_config
`timescale 1ns/1ps

module config_link_tb;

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

  // AHB-Lite, one master and this slave
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Bridge, pix_regs model and quadrant 0's configuration block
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
  logic [3:0]       link_valid;
  logic [3:0][15:0] link_data;
  logic [3:0]       answer_valid;
  logic [3:0][7:0]  answer_data;

  ahb_slave u_slave (
    .clk (fab_clk), .rst_n (fab_rst_sync_n), .rst_pin_n (fab_rst_n),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite),
    .ahb_hsize (3'd2), .ahb_hwdata (hwdata), .ahb_hready (hreadyout),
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
    .reg_ack (reg_ack), .reg_rdata (32'd0),
    .link_valid (link_valid), .link_data (link_data), .answer_valid (answer_valid), .answer_data (answer_data)
  );

  always_ff @(posedge pix_clk) begin
    reg_ack <= reg_req;
  end

  // The quadrant registers its link inputs at the port
  logic        cfg_in_valid;
  logic [15:0] cfg_in_data;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      cfg_in_valid <= 1'b0;
    end else begin
      cfg_in_valid <= link_valid[0];
    end
  end

  always_ff @(posedge pix_clk) begin
    cfg_in_data <= link_data[0];
  end

  logic [1:0]       map_req;
  logic [1:0]       map_ack;
  logic [1:0][31:0] map_rdata;
  logic [1:0]       res_sat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]     set_w0;
  logic [255:0]     set_slope;
  logic [16:0]      set_win_lo;
  logic [16:0]      set_win_hi;
  logic [1:0]       set_rate_shift;
  logic [3:0]       set_tau_shift;
  logic             map_write;
  logic             map_half;
  logic [8:0]       map_addr;
  logic [31:0]      map_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  quad_config u_config (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_sync_n),
    .scan_mode      (1'b0),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (answer_valid[0]),
    .cfg_out_data   (answer_data[0]),
    .commit_load    (1'b0),
    .set_w0         (set_w0),
    .set_slope      (set_slope),
    .set_win_lo     (set_win_lo),
    .set_win_hi     (set_win_hi),
    .set_rate_shift (set_rate_shift),
    .set_tau_shift  (set_tau_shift),
    .map_req        (map_req),
    .map_write      (map_write),
    .map_half       (map_half),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_ack        (map_ack),
    .map_rdata      (map_rdata),
    .qx_sat         (2'b00),
    .res_sat        (res_sat)
  );

  assign answer_valid[3:1] = 3'd0;
  assign answer_data[3:1] = '0;

  // Lane model
  // A map access is acknowledged three cycles after it is taken, as a lane does with no pixels in
  // flight. The capture flops behind map_rdata change in every cycle, as when pixel reads follow the
  // access at once, and each value has four equal bytes, so a read answered from two cycles shows
  // unequal bytes.
  int          cycle = 0;
  logic [1:0]  access_busy;
  logic [1:0][2:0] access_stage;

  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      access_busy <= 2'b00;
      access_stage <= '0;
      map_ack <= 2'b00;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        access_stage[lane] <= {access_stage[lane][1:0], map_req[lane] & ~access_busy[lane]};
        access_busy[lane] <= (map_req[lane] & ~access_busy[lane]) | (access_busy[lane] & ~map_ack[lane]);
        map_ack[lane] <= access_stage[lane][1];
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 2; lane++) begin
      map_rdata[lane] <= {4{8'(cycle + lane)}};
    end
  end

  // Saturation events, and the count that they make
  int sat_model = 0;
  int sat_rate = 100;

  always @(negedge pix_clk) begin
    res_sat = {1'b0, pix_rst_sync_n && int'($urandom_range(99)) < sat_rate};
  end

  always @(posedge pix_clk) begin
    if (pix_rst_sync_n) begin
      sat_model <= sat_model + int'(res_sat[0]);
    end
  end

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

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data);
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

  // Watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Reads of SAT_COUNT (quadrant 0, index 33) while it counts, and of map halves from moving capture flops
  localparam logic [15:0] SAT_COUNT_ADDRESS = 16'h0484;
  localparam int READS = 400;

  logic [31:0] data;
  logic        error;
  int          earliest;
  int          previous;
  int          carries;

  initial begin
    repeat (4) @(negedge fab_clk);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (12) @(negedge fab_clk);

    previous = 0;
    carries = 0;
    for (int read = 0; read < READS; read++) begin
      sat_rate = (read < READS / 2) ? 100 : int'($urandom_range(100));
      earliest = sat_model;
      transfer(1'b0, SAT_COUNT_ADDRESS, 32'd0, error, data);
      check(!error, "SAT_COUNT read ends OKAY");
      check(int'(data) >= earliest && int'(data) <= sat_model && int'(data) >= previous,
            $sformatf("SAT_COUNT read 0x%04h, between 0x%04h and 0x%04h, after 0x%04h", data, earliest, sat_model,
                      previous));
      if (data[15:8] != 8'(previous >> 8)) begin
        carries++;
      end
      previous = int'(data);
    end
    $display("SAT_COUNT: %0d reads up to 0x%04h, %0d of them after a carry into the high byte", READS, previous, carries);
    check(carries >= 8, "the reads span carries into the high byte");

    for (int read = 0; read < 64; read++) begin
      transfer(1'b0, 16'h8000 | 16'(read << 2), 32'd0, error, data);
      check(!error && data[31:24] == data[23:16] && data[23:16] == data[15:8] && data[15:8] == data[7:0],
            $sformatf("map half %0d read 0x%08h from one cycle of the capture flops", read, data));
    end

    $display("config_link_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
