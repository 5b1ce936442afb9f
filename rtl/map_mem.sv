// Calibration map of one lane, one single-port 512x64 macro
module map_mem (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        read,
  input  logic        write,
  input  logic        write_high,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [31:0] data_q;
  logic        mask_high_q;
  logic        mask_low_q;
  logic [63:0] dout;

  // Macro inputs
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      enable_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read | write;
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge pix_clk) begin
    address_q <= address;
    data_q <= write_data;
    mask_high_q <= write_high;
    mask_low_q <= ~write_high;
  end

  // The capture flops take the macro output with nothing in between, because the
  // clock to output of 6.4 to 6.6 ns at the slow corner leaves no room for logic.
  always_ff @(posedge pix_clk) begin
    read_data <= dout;
  end

  // Both halves get the same write data, and the bit mask picks the half that is written.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (pix_clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       ({data_q, data_q}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({{32{mask_high_q}}, {32{mask_low_q}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
