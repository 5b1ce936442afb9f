// Two-entry skid buffer in front of the output port

module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic         in_bad,
  input  logic [191:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_bad,
  output logic [191:0] out_data,
  input  logic         out_ready
);

  logic         skid_valid;
  logic         skid_last;
  logic         skid_bad;
  logic [191:0] skid_data;
  logic         advance;
  logic         take;

  // out_ready goes straight into the control below and into the enable of
  // the output clock gate. A valid/ready port that holds its word cannot
  // register ready first, and the clock gate keeps its fanout to a few pins.
  assign advance = out_ready || !out_valid;
  assign take = in_valid && in_ready;
  assign in_ready = !skid_valid;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_bad <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_bad <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_last <= skid_last;
        out_bad <= skid_bad;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        out_last <= in_valid && in_last;
        out_bad <= in_valid && in_bad;
      end
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_last <= in_last;
      skid_bad <= in_bad;
    end
  end

  // Output data
  logic out_clk;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (advance && (skid_valid || in_valid)),
    .scan_mode (scan_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid data. It is loaded whenever the skid is empty, so out_ready stays
  // off its enable, and only counts once skid_valid is set.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take),
    .scan_mode (scan_mode),
    .gclk      (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
