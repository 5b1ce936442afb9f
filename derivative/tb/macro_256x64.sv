// Bench shell of the single-port 256x64 macro: the kit's core model, watched, with DOUT scrambled on request

package macro_watch;

  // Set by a bench to drive DOUT with noise after every edge without a read
  bit scramble = 1'b0;

  // Access at the last rising edge, cleared by the bench once it has taken it
  bit          seen = 1'b0;
  bit          write;
  logic [7:0]  word;
  logic [63:0] mask;
  int          reads = 0;
  int          writes = 0;

endpackage

// The kit's shell only passes its pins to the core in functional runs, so this one takes its place
// (its module name comes first on the command line) and adds the watch and the noise.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] core_dout;
  logic [63:0] noise = '0;
  bit          read_last = 1'b0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  always @(posedge A_CLK) begin
    read_last <= A_MEN && A_REN;
    noise <= {$urandom, $urandom};
    if (A_MEN && (A_REN || A_WEN)) begin
      macro_watch::seen = 1'b1;
      macro_watch::write = A_WEN;
      macro_watch::word = A_ADDR;
      macro_watch::mask = A_BM;
      macro_watch::reads += int'(A_REN);
      macro_watch::writes += int'(A_WEN);
    end
  end

  assign A_DOUT = (macro_watch::scramble && !read_last) ? noise : core_dout;

endmodule
