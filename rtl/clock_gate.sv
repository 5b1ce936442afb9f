// Latch-based clock gate, held open in test mode

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gclk)
  );

endmodule
