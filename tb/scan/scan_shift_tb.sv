// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Shift clock of the test mode
  localparam real PERIOD = 40.0;

  // Cycles past the longest chain, and the last cycles at which every flop is compared
  localparam int TAIL = 64;
  localparam int SNAPSHOTS = 16;
  localparam int CYCLES = LONGEST + TAIL;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Bit driven before each rising edge, and scan_out sampled before it
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int order_errors = 0;

  // Only the clocks, resets and scan ports are driven. Every other input is left unknown, so that a
  // chain that depends on functional inputs will show it.
  `include "scan_dut.svh"

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // After `cycle` rising edges, the flop at `position` (1 next to scan_in) holds the bit that was
  // driven before edge cycle - position.
  function automatic void check_flop(input int chain, input int position, input int cycle, input logic value);
    logic expected;
    expected = pattern[cycle - position][chain];
    if (value !== expected) begin
      order_errors++;
      if (order_errors <= 10) begin
        $display("chain %0d position %0d holds %b after %0d cycles, expected %b", chain, position, value,
                 cycle, expected);
      end
    end
  endfunction

  // First cycle from which scan_out repeats the pattern to the end, or -1
  function automatic int pattern_delay(input int chain);
    for (int delay = 0; delay <= CYCLES - TAIL; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = delay; cycle < CYCLES && matched; cycle++) begin
        if (seen[cycle][chain] !== pattern[cycle - delay][chain]) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Pattern
  // Each chain gets its own LFSR sequence (x^32 + x^22 + x^2 + x + 1), so that chains crossed over
  // at the ports will not match.
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[cycle][chain] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // Shift
  initial begin
    int failures;
    failures = 0;

    // Sample and drive in the low phase, 10 ns ahead of each rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      if (cycle >= CYCLES - SNAPSHOTS) begin
        check_order(cycle);
      end
      scan_in = pattern[cycle];
      #(PERIOD);
    end

    // Lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = pattern_delay(chain);
      if (delay < 0) begin
        $display("chain %0d: %0d flops listed, pattern never seen at scan_out", chain, LENGTHS[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops listed, pattern at scan_out after %0d cycles", chain, LENGTHS[chain],
                 delay);
        if (delay != LENGTHS[chain]) begin
          failures++;
        end
      end
    end

    // Order
    $display("flop values against the chain order: %0d mismatches in %0d snapshots", order_errors, SNAPSHOTS);
    if (order_errors > 0) begin
      failures++;
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d failed checks", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
