// Reset synchronizer, asserted asynchronously and released on the second clock edge

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the reset pin reaches every flop directly, so that the
  // tester controls reset without clocking the synchronizer. A mux cell is
  // placed by hand because synthesis would build this choice of gates,
  // which can glitch on a reset net.
  sg13g2_mux2_1 u_bypass (
    .A0 (stages[1]),
    .A1 (rst_n_in),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
