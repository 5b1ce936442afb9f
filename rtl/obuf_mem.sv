// One 512x32 output-buffer macro, written on port A and read on port B

module obuf_mem (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic        capture,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic [31:0] macro_unused_dout;
  logic        capture_clk;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_unused_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read capture. DOUT holds the last word read until the next read, so the
  // capture may come any number of cycles after its read.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_mode (scan_mode),
    .gclk      (capture_clk)
  );

  // The macro's clock to output is 6.4 to 6.6 ns at the slow corner, so the
  // capture flops take DOUT with nothing in between and sit at its pins.
  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

endmodule
