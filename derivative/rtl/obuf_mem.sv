// One 512x32 slice of the output buffer in one single-port 256x64 macro. Word w holds addresses 2w
// and 2w + 1, bit i of the even address in macro bit 2i and of the odd one in bit 2i + 1. Writes and
// reads come in address order, so an even read fetches both words into the read pair, and an even
// write waits in an open pair until the odd write closes it. The closed pair is written at the first
// edge without an even read. A read that meets a pair not yet in the macro takes its words from the
// pair, and the read pair follows the odd write of its own word until that word is read.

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

  logic       even_read;
  logic       odd_read;
  logic       even_write;
  logic       odd_write;
  logic [7:0] read_word;
  logic [7:0] write_word;

  assign even_read = read_enable & ~read_address[0];
  assign odd_read = read_enable & read_address[0];
  assign even_write = write_enable & ~write_address[0];
  assign odd_write = write_enable & write_address[0];
  assign read_word = read_address[8:1];
  assign write_word = write_address[8:1];

  // Write side
  // The wrapper has no reset. Each flag's next state is a sum that idle ports make known, so the
  // flags are known before the first write and read after power-up.
  logic        pair_open;
  logic [7:0]  pair_word;
  logic [31:0] pair_low;
  logic        waiting;
  logic [7:0]  wait_word;
  logic [31:0] wait_even;
  logic [31:0] wait_odd;

  always_ff @(posedge clk) begin
    pair_open <= even_write | (pair_open & ~odd_write);
    waiting <= odd_write | (waiting & even_read);
    if (even_write) begin
      pair_word <= write_word;
      pair_low <= write_data;
    end
    if (odd_write) begin
      wait_word <= write_word;
      wait_even <= pair_low;
      wait_odd <= write_data;
    end
  end

  // Macro port
  // A read takes the port in its own edge, as in release 1.0, so that it can be captured at the next
  // edge. The waiting pair is written at the first edge without an even read.
  // The two words of a bit stand side by side at the macro's pins, so each bit's nets stay within
  // its own 11 um of the pin row.
  logic [63:0] din;
  logic [63:0] dout;
  logic [31:0] dout_even;
  logic [31:0] dout_odd;

  for (genvar index = 0; index < 32; index++) begin : g_bits
    assign din[2 * index] = wait_even[index];
    assign din[2 * index + 1] = wait_odd[index];
    assign dout_even[index] = dout[2 * index];
    assign dout_odd[index] = dout[2 * index + 1];
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (even_read | waiting),
    .A_WEN       (waiting & ~even_read),
    .A_REN       (even_read),
    .A_ADDR      (even_read ? read_word : wait_word),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read pair
  // At an even read a word that is not in the macro yet is taken from the pairs, and the other from
  // the macro at the next edge. The even word is never taken from the write port:
  // with the buffer full, that write belongs to the next lap.
  logic        pair_low_hit;
  logic        wait_hit;
  logic        follow;
  logic [31:0] read_even;
  logic [31:0] read_odd;
  logic [7:0]  pair_read_word;
  logic        high_unread;
  logic        low_held;
  logic        high_held;
  logic        read_issued;
  logic        last_read_odd;

  assign pair_low_hit = pair_open && pair_word == read_word;
  assign wait_hit = waiting && wait_word == read_word;
  assign follow = odd_write && write_word == pair_read_word && high_unread && !odd_read;

  always_ff @(posedge clk) begin
    high_unread <= even_read | (high_unread & ~odd_read);
    read_issued <= even_read;
    if (read_enable) begin
      last_read_odd <= odd_read;
    end
    if (even_read) begin
      pair_read_word <= read_word;
      low_held <= wait_hit | pair_low_hit;
      high_held <= wait_hit | (odd_write && write_word == read_word);
      if (wait_hit) begin
        read_even <= wait_even;
      end else if (pair_low_hit) begin
        read_even <= pair_low;
      end
      if (odd_write && write_word == read_word) begin
        read_odd <= write_data;
      end else if (wait_hit) begin
        read_odd <= wait_odd;
      end
    end else begin
      if (read_issued && !low_held) begin
        read_even <= dout_even;
      end
      if (follow) begin
        read_odd <= write_data;
      end else if (read_issued && !high_held) begin
        read_odd <= dout_odd;
      end
    end
  end

  // Read capture
  // The macro's output is taken only in the edge after its read, since it need not hold through the
  // writes that follow. Otherwise the read pair gives the word, so in scan mode, with the gate open,
  // read_data still shows the last word read.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_mode (scan_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (read_issued && !low_held) begin
      read_data <= dout_even;
    end else begin
      read_data <= last_read_odd ? read_odd : read_even;
    end
  end

  // Access order
  // out_buffer's pointers restart at 0 after a pixel reset, which this wrapper does not see, so only
  // the order within a pair is checked.
  odd_write_closes_pair : assert property (@(posedge clk) odd_write |-> pair_open && pair_word == write_word);
  odd_read_follows_pair : assert property (@(posedge clk) odd_read |-> high_unread && pair_read_word == read_word);
  one_pair_waits : assert property (@(posedge clk) odd_write |-> !(waiting && even_read));

endmodule
