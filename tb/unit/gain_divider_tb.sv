// Unit testbench of the gain solver's divider, queue and latency
module gain_divider_tb;

  logic         pix_clk = 1'b0;
  logic         pix_rst_n = 1'b0;
  logic [3:0]   sum_valid = 4'd0;
  logic [103:0] sum_count = '0;
  logic [103:0] sum_charge = '0;
  logic [43:0]  sum_pixels = '0;
  logic [3:0]   frame_broken = 4'd0;
  logic         solver_on = 1'b1;
  logic [3:0]   filter_shift = 4'd0;
  logic [10:0]  min_pixels = 11'd64;
  logic [63:0]  manual_gain = {4{16'h4000}};
  logic [3:0]   gain_valid;
  logic [63:0]  gain;

  gain_solver dut (.*);

  always #4 pix_clk = ~pix_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("BENCH FAIL %0t: %s", $time, what);
    end
  endtask

  // Each gain_valid pulse is logged with its cycle and value.
  int cycle = 0;
  int done_cycle [4];
  logic [15:0] done_gain [4];
  int done_total = 0;
  int done_order [$];

  always @(posedge pix_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (gain_valid[q]) begin
        done_cycle[q] = cycle;
        done_gain[q] = gain[16*q +: 16];
        done_total++;
        done_order.push_back(q);
      end
    end
    cycle++;
  end

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [15:0] expected_ratio(input logic [25:0] count, input logic [25:0] charge);
    logic [39:0] quotient;
    quotient = {count, 14'd0} / {14'd0, charge};
    return (quotient > 40'hFFFF) ? 16'hFFFF : quotient[15:0];
  endfunction

  task automatic next_cycle();
    @(negedge pix_clk);
    sum_valid = 4'd0;
  endtask

  task automatic load(input int q, input logic [25:0] count, input logic [25:0] charge, input logic [10:0] pixels);
    sum_count[26*q +: 26] = count;
    sum_charge[26*q +: 26] = charge;
    sum_pixels[11*q +: 11] = pixels;
    sum_valid[q] = 1'b1;
  endtask

  task automatic wait_done(input int count);
    int limit;
    limit = 0;
    while (done_total < count && limit < 200) begin
      next_cycle();
      limit++;
    end
    check(done_total == count, $sformatf("%0d of %0d gains came back", done_total, count));
  endtask

  // One quadrant alone: ratio and latency.
  task automatic divide_one(input int q, input logic [25:0] count, input logic [25:0] charge);
    int start;
    next_cycle();
    load(q, count, charge, 11'd1024);
    start = cycle;
    done_total = 0;
    done_order.delete();
    wait_done(1);
    check(done_gain[q] == expected_ratio(count, charge),
          $sformatf("quadrant %0d: %0d / %0d gave 0x%h, expected 0x%h", q, count, charge, done_gain[q], expected_ratio(count, charge)));
    check(done_cycle[q] - start == 12, $sformatf("latency %0d cycles", done_cycle[q] - start));
  endtask

  logic [25:0] count;
  logic [25:0] charge;
  logic [63:0] previous;
  int start;

  initial begin
    repeat (3) next_cycle();
    pix_rst_n = 1'b1;
    check(gain == {4{16'h4000}}, "reset gain");

    // ratios at the edges of the range
    divide_one(0, 26'd1, 26'd1);
    divide_one(1, 26'd0, 26'd5);
    divide_one(2, 26'd3, 26'd1);
    divide_one(3, 26'd4, 26'd1);
    divide_one(0, 26'h3FF_FFFF, 26'h3FF_FFFF);
    divide_one(1, 26'h3FF_FFFF, 26'd1);
    divide_one(2, 26'd1, 26'h3FF_FFFF);
    divide_one(3, 26'hFF_FFFF, 26'h40_0000);
    divide_one(0, 26'h100_0000, 26'h40_0000);
    divide_one(1, 26'd40_000, 26'd39_603);

    // random ratios, mostly near one
    for (int i = 0; i < 400; i++) begin
      charge = 26'(random_next() >> (6 + random_next() % 20));
      if (charge == 26'd0) begin
        charge = 26'd1;
      end
      if (i % 4 == 0) begin
        count = 26'(random_next());
      end else begin
        count = 26'((64'(charge) * (64'd16000 + 64'(random_next() % 1000))) >> 14);
      end
      divide_one(i % 4, count, charge);
    end

    // four quadrants at once are served lowest first, 9 cycles apart
    next_cycle();
    for (int q = 0; q < 4; q++) begin
      load(q, 26'(1000 * (q + 1)), 26'd999, 11'd1024);
    end
    start = cycle;
    done_total = 0;
    done_order.delete();
    wait_done(4);
    for (int q = 0; q < 4; q++) begin
      check(done_cycle[q] - start == 12 + 9 * q, $sformatf("queued quadrant %0d after %0d cycles", q, done_cycle[q] - start));
      check(done_gain[q] == expected_ratio(26'(1000 * (q + 1)), 26'd999), $sformatf("queued quadrant %0d ratio", q));
    end

    // arrival order wins over quadrant number
    next_cycle();
    load(2, 26'd500, 26'd400, 11'd1024);
    start = cycle;
    done_total = 0;
    done_order.delete();
    next_cycle();
    load(3, 26'd500, 26'd400, 11'd1024);
    next_cycle();
    next_cycle();
    load(1, 26'd500, 26'd400, 11'd1024);
    load(0, 26'd500, 26'd400, 11'd1024);
    wait_done(4);
    check(done_order.size() == 4 && done_order[0] == 2 && done_order[1] == 3 && done_order[2] == 0 && done_order[3] == 1,
          "served in arrival order");
    check(done_cycle[1] - start == 39, $sformatf("last of four after %0d cycles", done_cycle[1] - start));

    // broken frame, too few pixels and no charge keep the gain
    previous = gain;
    next_cycle();
    frame_broken = 4'b0001;
    load(0, 26'd1000, 26'd1000, 11'd1024);
    load(1, 26'd1000, 26'd1000, 11'd63);
    load(2, 26'd1000, 26'd0, 11'd1024);
    done_total = 0;
    done_order.delete();
    next_cycle();
    frame_broken = 4'b0000;
    wait_done(3);
    check(done_gain[0] == previous[15:0], "broken frame keeps the gain");
    check(done_gain[1] == previous[31:16], "too few pixels keeps the gain");
    check(done_gain[2] == previous[47:32], "empty window keeps the gain");

    // solver off sends the manual gain
    solver_on = 1'b0;
    manual_gain[16*3 +: 16] = 16'h3A5C;
    next_cycle();
    load(3, 26'd1, 26'd1, 11'd1024);
    done_total = 0;
    wait_done(1);
    check(done_gain[3] == 16'h3A5C, "manual gain sent");

    // One filter step with k = 8 from 1.0 towards 16547/16384 moves G by 163 to 0x4000A3.
    manual_gain[16*3 +: 16] = 16'h4000;
    solver_on = 1'b0;
    next_cycle();
    load(3, 26'd1, 26'd1, 11'd1024);
    done_total = 0;
    wait_done(1);
    solver_on = 1'b1;
    filter_shift = 4'd8;
    next_cycle();
    load(3, 26'd16547, 26'd16384, 11'd1024);
    done_total = 0;
    wait_done(1);
    check(done_gain[3] == 16'h4001, $sformatf("filtered gain 0x%h", done_gain[3]));

    repeat (4) next_cycle();
    if (errors == 0) begin
      $display("gain_divider_tb: %0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("gain_divider_tb: %0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
