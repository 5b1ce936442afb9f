// Dwell accumulators of one lane in one single-port 256x64 macro. Word w holds pixels 2w and 2w + 1,
// bit i of the even pixel in macro bit 2i and of the odd pixel in bit 2i + 1. The lane reads and writes in pixel order, so an even read
// fetches both pixels and the odd read takes its pixel from a register, and an even write waits in a
// register until the odd write closes the pair. A pair that closes in the edge of an even read waits
// one edge, and at full rate reads and writes then take the port in turn.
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

  logic even_read;
  logic odd_read;
  logic even_write;
  logic odd_write;

  assign even_read = read & ~read_address[0];
  assign odd_read = read & read_address[0];
  assign even_write = write & ~write_address[0];
  assign odd_write = write & write_address[0];

  // Macro access, loaded one edge ahead
  // The closing write loads the whole pair into the data registers, which hold it while it waits,
  // so the next even write finds pair_low free.
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_address;
  logic [31:0] mem_even;
  logic [31:0] mem_odd;
  logic [63:0] mem_data;
  logic [31:0] pair_low;
  logic        waiting;
  logic [7:0]  wait_word;
  logic [63:0] dout;
  logic [31:0] dout_even;
  logic [31:0] dout_odd;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      waiting <= 1'b0;
    end else begin
      mem_enable <= even_read | waiting | odd_write;
      mem_write <= ~even_read & (waiting | odd_write);
      waiting <= even_read & odd_write;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (even_read) begin
      mem_address <= read_address[8:1];
    end else if (waiting) begin
      mem_address <= wait_word;
    end else if (odd_write) begin
      mem_address <= write_address[8:1];
    end
    if (odd_write) begin
      wait_word <= write_address[8:1];
      mem_even <= pair_low;
      mem_odd <= write_data;
    end
    if (even_write) begin
      pair_low <= write_data;
    end
  end

  // The two pixels of a bit stand side by side at the macro's pins, so each bit's nets stay within
  // its own 11 um of the pin row.
  for (genvar index = 0; index < 32; index++) begin : g_bits
    assign mem_data[2 * index] = mem_even[index];
    assign mem_data[2 * index + 1] = mem_odd[index];
    assign dout_even[index] = dout[2 * index];
    assign dout_odd[index] = dout[2 * index + 1];
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (pix_clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_enable & ~mem_write),
    .A_ADDR      (mem_address),
    .A_DIN       (mem_data),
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

  // Read data, two edges after the read
  // The macro's output is taken only in the edge after its read, since it need not hold through the
  // writes that follow. The odd pixel waits in pair_high.
  logic        read_stage1;
  logic        odd_stage1;
  logic        read_stage2;
  logic        odd_stage2;
  logic [31:0] pair_high;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_stage1 <= 1'b0;
      odd_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      odd_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read;
      odd_stage1 <= odd_read;
      read_stage2 <= read_stage1;
      odd_stage2 <= odd_stage1;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (read_stage2) begin
      if (odd_stage2) begin
        read_data <= pair_high;
      end else begin
        read_data <= dout_even;
        pair_high <= dout_odd;
      end
    end
  end

  // Access order
  // An odd read may meet its own word's open pair, since its pixel comes from pair_high, read
  // before the even pixel was written. An even read takes its word from the macro, so no pair of
  // that word may be open or waiting.
  logic       last_read_even;
  logic [7:0] last_read_word;
  logic       pair_open;
  logic [7:0] pair_word;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      last_read_even <= 1'b0;
      pair_open <= 1'b0;
    end else begin
      if (read) begin
        last_read_even <= even_read;
      end
      pair_open <= even_write | (pair_open & ~odd_write);
    end
  end

  always_ff @(posedge pix_clk) begin
    if (read) begin
      last_read_word <= read_address[8:1];
    end
    if (even_write) begin
      pair_word <= write_address[8:1];
    end
  end

  odd_read_follows_pair : assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    odd_read |-> last_read_even && last_read_word == read_address[8:1]);
  odd_write_closes_pair : assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    odd_write |-> pair_open && pair_word == write_address[8:1]);
  even_write_opens_pair : assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    even_write |-> !pair_open);
  even_read_misses_pairs : assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    even_read |-> !(pair_open && pair_word == read_address[8:1]) && !(waiting && wait_word == read_address[8:1]));
  one_pair_waits : assert property (@(posedge pix_clk) disable iff (!pix_rst_n)
    even_read |-> !waiting);

endmodule
