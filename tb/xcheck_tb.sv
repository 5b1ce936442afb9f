// Four-state check that no control output is unknown once both resets have acted
module xcheck_tb;

  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n;
  logic fab_rst_n;

  logic [3:0]   rx_valid;
  logic [57:0]  rx_data;
  logic         frame_sync;
  logic         out_valid;
  logic         out_ready;
  logic [191:0] out_data;
  logic         out_last;
  logic         out_bad;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [11:0]  scan_out;

  int errors = 0;

  always #3.90625 pix_clk = ~pix_clk;
  always #10.3 fab_clk = ~fab_clk;

  beatrice dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .rx0_valid     (rx_valid[0]),
    .rx1_valid     (rx_valid[1]),
    .rx2_valid     (rx_valid[2]),
    .rx3_valid     (rx_valid[3]),
    .rx0_data      (rx_data),
    .rx1_data      (rx_data),
    .rx2_data      (rx_data),
    .rx3_data      (rx_data),
    .frame_sync    (frame_sync),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_bad       (out_bad),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $error("%s is unknown at %0t", name, $time);
      errors++;
    end
  endtask

  task automatic check_controls();
    check_known("out_valid", out_valid);
    check_known("out_last", out_last);
    check_known("out_bad", out_bad);
    check_known("ahb_hreadyout", ahb_hreadyout);
    check_known("ahb_hresp", ahb_hresp);
  endtask

  // A run with +skip_reset leaves the resets high from the start, so the
  // check must fail: that shows it can see an unknown output.
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    rx_valid = 4'd0;
    rx_data = 58'd0;
    frame_sync = 1'b0;
    out_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    pix_rst_n = skip_reset ? 1'b1 : 1'b0;
    fab_rst_n = skip_reset ? 1'b1 : 1'b0;

    repeat (4) @(posedge fab_clk);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    repeat (8) @(posedge fab_clk);
    repeat (200) begin
      @(negedge pix_clk);
      check_controls();
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
