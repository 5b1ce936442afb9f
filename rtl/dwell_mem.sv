// Dwell accumulators of one lane, one two-port 512x32 macro (port A reads, port B writes)
module dwell_mem (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_q;
  logic        write_q;
  logic [8:0]  read_address_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] dout;

  // Macro inputs
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge pix_clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Read data is captured straight from the macro pins, with no logic in front.
  always_ff @(posedge pix_clk) begin
    read_data <= dout;
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (pix_clk),
    .A_MEN       (read_q),
    .A_WEN       (1'b0),
    .A_REN       (read_q),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (pix_clk),
    .B_MEN       (write_q),
    .B_WEN       (write_q),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .B_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
