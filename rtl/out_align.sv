// Pairs the four quadrants' results of one beat into a 192-bit word. Each
// quadrant writes its results into its own 16-deep FIFO, and a word leaves
// in the first cycle in which all four FIFOs hold one, which absorbs the
// stream skew between the quadrants. Because the next stage never stalls, a
// word is popped into the output register as soon as it is complete. Every
// entry has its own clock gate, as it is written once in sixteen results.

module out_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [3:0]   res_valid,
  input  logic         res_last,
  input  logic [191:0] res_data,
  output logic         word_valid,
  output logic         word_last,
  output logic [191:0] word_data,
  output logic         overflow
);

  localparam int DEPTH = 16;

  logic [3:0][4:0] write_pointer;
  logic [3:0][4:0] read_pointer;
  logic [3:0]      empty;
  logic [3:0]      full;
  logic [3:0]      write;
  logic            pop;
  logic [191:0]    head_data;

  // Occupancy
  for (genvar q = 0; q < 4; q++) begin : g_state
    assign empty[q] = (write_pointer[q] == read_pointer[q]);
    assign full[q] = (write_pointer[q] == {~read_pointer[q][4], read_pointer[q][3:0]});
    assign write[q] = res_valid[q] && !full[q];
  end

  assign pop = (empty == 4'b0000);

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (write[q]) begin
          write_pointer[q] <= write_pointer[q] + 5'd1;
        end
        if (pop) begin
          read_pointer[q] <= read_pointer[q] + 5'd1;
        end
      end
    end
  end

  // Storage
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic [47:0] entries [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [47:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write[q] && (write_pointer[q][3:0] == 4'(i))),
        .scan_mode (scan_mode),
        .gclk      (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= res_data[48*q +: 48];
      end

      assign entries[i] = value;
    end

    assign head_data[48*q +: 48] = entries[read_pointer[q][3:0]];
  end

  // Frame end rides with quadrant 0, whose results carry the same beat
  // numbers as the other three.
  logic [DEPTH-1:0] last_entries;

  always_ff @(posedge clk) begin
    if (write[0]) begin
      last_entries[write_pointer[0][3:0]] <= res_last;
    end
  end

  // Output register
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= pop;
      word_last <= pop && last_entries[read_pointer[0][3:0]];
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_mode (scan_mode),
    .gclk      (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= head_data;
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= |(res_valid & full);
    end
  end

endmodule
