// Pairs the four quadrants' results of one beat into a 192-bit word. Each
// quadrant writes its results into its own FIFO of 10, and a word leaves in
// the first cycle in which all four FIFOs hold one, which absorbs the stream
// skew between the quadrants. Because the next stage never stalls, a word is
// popped into the output register as soon as it is complete, and all four
// FIFOs share one read pointer. Every entry has its own clock gate.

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

  localparam int DEPTH = 10;
  localparam logic [3:0] LAST_ENTRY = 4'(DEPTH - 1);

  // A pointer is an entry index from 0 to 9 and a lap bit that flips at each wrap. Equal indexes
  // mean empty on the same lap and full on different laps.
  logic [3:0][3:0] write_index;
  logic [3:0]      write_lap;
  logic [3:0]      read_index;
  logic            read_lap;
  logic [3:0]      empty;
  logic [3:0]      full;
  logic [3:0]      write;
  logic            pop;
  logic [191:0]    head_data;

  // Occupancy
  // A full FIFO still takes a write in a cycle in which a word leaves, because the write then lands
  // in the entry being read out. Without that the skew of 9 cycles would need 11 entries.
  for (genvar q = 0; q < 4; q++) begin : g_state
    assign empty[q] = (write_index[q] == read_index) && (write_lap[q] == read_lap);
    assign full[q] = (write_index[q] == read_index) && (write_lap[q] != read_lap);
    assign write[q] = res_valid[q] && (!full[q] || pop);
  end

  assign pop = (empty == 4'b0000);

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= '0;
      read_index <= 4'd0;
      read_lap <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (write[q]) begin
          if (write_index[q] == LAST_ENTRY) begin
            write_index[q] <= 4'd0;
            write_lap[q] <= ~write_lap[q];
          end else begin
            write_index[q] <= write_index[q] + 4'd1;
          end
        end
      end
      if (pop) begin
        if (read_index == LAST_ENTRY) begin
          read_index <= 4'd0;
          read_lap <= ~read_lap;
        end else begin
          read_index <= read_index + 4'd1;
        end
      end
    end
  end

  // Storage
  // The heads are read by comparing the index with each entry, so that an index past 9 selects
  // entry 0 rather than a value that simulation and the netlist give differently.
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    logic [47:0] entries [DEPTH];
    logic [47:0] head;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [47:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write[q] && (write_index[q] == 4'(i))),
        .scan_mode (scan_mode),
        .gclk      (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= res_data[48*q +: 48];
      end

      assign entries[i] = value;
    end

    always_comb begin
      head = entries[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (read_index == 4'(i)) begin
          head = entries[i];
        end
      end
    end

    assign head_data[48*q +: 48] = head;
  end

  // Frame end rides with quadrant 0, whose results carry the same beat
  // numbers as the other three.
  logic [DEPTH-1:0] last_entries;
  logic             head_last;

  always_ff @(posedge clk) begin
    if (write[0]) begin
      last_entries[write_index[0]] <= res_last;
    end
  end

  always_comb begin
    head_last = last_entries[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == 4'(i)) begin
        head_last = last_entries[i];
      end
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
      word_last <= pop && head_last;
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
      overflow <= |(res_valid & full & ~{4{pop}});
    end
  end

endmodule
