// Stand-in for the kit's sg13g2_slgcp_1 in Verilator runs of the RTL

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // The enable is latched while the clock is low, so it cannot cut a high phase short.
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
