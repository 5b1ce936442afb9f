// Gain solver against the reference model: loop filter, divider, service order and gain timing
module gain_solver_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import beatrice_model_pkg::*;

  localparam int LATENCY_PER_DIVISION = 12;
  localparam longint WATCHDOG_CYCLES  = 3_000_000;

  typedef struct {
    logic [25:0] count;
    logic [25:0] charge;
    logic [10:0] pixels;
    bit          broken;
    int          skew;
    bit          present;
  } sums_t;

  // Clock and reset
  real  period_ns = 7.8125;
  logic pix_clk   = 1'b0;
  logic pix_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) pix_clk = ~pix_clk;
  end

  // Solver inputs and outputs
  logic [3:0]   sum_valid    = '0;
  logic [103:0] sum_count    = '0;
  logic [103:0] sum_charge   = '0;
  logic [43:0]  sum_pixels   = '0;
  logic [3:0]   frame_broken = '0;
  logic         solver_on    = 1'b1;
  logic [3:0]   filter_shift = 4'd4;
  logic [10:0]  min_pixels   = 11'd64;
  logic [63:0]  manual_gain  = {4{16'h4000}};
  logic [3:0]   gain_valid;
  logic [63:0]  gain;

  gain_solver dut (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_n),
    .sum_valid    (sum_valid),
    .sum_count    (sum_count),
    .sum_charge   (sum_charge),
    .sum_pixels   (sum_pixels),
    .frame_broken (frame_broken),
    .solver_on    (solver_on),
    .filter_shift (filter_shift),
    .min_pixels   (min_pixels),
    .manual_gain  (manual_gain),
    .gain_valid   (gain_valid),
    .gain         (gain)
  );

  // Scoreboard
  int          errors = 0;
  longint      cycle  = 0;
  int          reset_cycles = 0;
  logic [23:0] model_g   [4];
  logic [15:0] expected  [4];
  logic [15:0] last_gain [4];
  bit          owed      [4];
  longint      sent_at   [4];
  int          bound     [4];
  int          service_order [$];
  int          max_latency_alone    = 0;
  int          max_latency_together = 0;

  // A settings change that meets an update allows the update under the old settings (0) or the new (1)
  bit          either_legal [4];
  logic [15:0] legal_gain   [4][2];
  logic [23:0] legal_state  [4][2];
  int          settings_taken [2] = '{0, 0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void model_reset();
    for (int q = 0; q < 4; q++) begin
      model_g[q]   = 24'h40_0000;
      owed[q]      = 1'b0;
      last_gain[q] = 16'h4000;
      either_legal[q] = 1'b0;
    end
    service_order.delete();
  endfunction

  initial model_reset();

  // One update from quadrant q's sums, as the solver must do it
  function automatic logic [15:0] model_update(int q, logic [25:0] count, logic [25:0] charge,
                                               logic [10:0] pixels, bit broken);
    if (!solver_on) begin
      model_g[q] = {manual_gain[16 * q +: 16], 8'd0};
      return manual_gain[16 * q +: 16];
    end
    if (!broken && pixels >= min_pixels && charge != 0)
      model_g[q] = filter(model_g[q], ratio(count, charge), int'(filter_shift));
    return gain_of(model_g[q]);
  endfunction

  always @(posedge pix_clk) begin
    cycle <= cycle + 1;

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end

    if (!pix_rst_n) begin
      // Gains owed from before the reset are never sent
      reset_cycles++;
      if (reset_cycles > 2 && gain_valid !== 4'b0000)
        fail($sformatf("gain_valid %b during reset", gain_valid));
      model_reset();
    end else begin
      reset_cycles = 0;
      if ($isunknown(gain_valid))
        fail($sformatf("gain_valid unknown (%b)", gain_valid));

      // Gains out, checked in service order
      for (int q = 0; q < 4; q++) begin
        if (gain_valid[q] === 1'b1) begin
          int latency;
          int taken;
          latency = int'(cycle - sent_at[q]);

          // old or new settings
          if (either_legal[q] && owed[q]) begin
            taken = (gain[16 * q +: 16] === legal_gain[q][0]) ? 0 :
                    (gain[16 * q +: 16] === legal_gain[q][1]) ? 1 : -1;
            if (taken < 0) begin
              fail($sformatf("quadrant %0d: gain 0x%h follows neither the old settings (0x%h) nor the new (0x%h)", q,
                             gain[16 * q +: 16], legal_gain[q][0], legal_gain[q][1]));
            end else begin
              expected[q] = legal_gain[q][taken];
              model_g[q]  = legal_state[q][taken];
              settings_taken[taken]++;
            end
            either_legal[q] = 1'b0;
          end

          if (!owed[q]) begin
            fail($sformatf("quadrant %0d: gain 0x%h with no sums pending", q, gain[16 * q +: 16]));
          end else begin
            if (service_order.size() == 0 || service_order[0] != q)
              fail($sformatf("quadrant %0d served out of arrival order", q));
            else
              void'(service_order.pop_front());
            if (gain[16 * q +: 16] !== expected[q])
              fail($sformatf("quadrant %0d: gain 0x%h, model 0x%h", q, gain[16 * q +: 16], expected[q]));
            if (latency > bound[q])
              fail($sformatf("quadrant %0d: gain %0d cycles after its sums, limit %0d", q, latency, bound[q]));
            if (bound[q] == LATENCY_PER_DIVISION && latency > max_latency_alone)
              max_latency_alone = latency;
            if (latency > max_latency_together)
              max_latency_together = latency;
            owed[q]      = 1'b0;
            last_gain[q] = gain[16 * q +: 16];
          end
        end
      end

      // Sums in, queued lowest quadrant first among those of one cycle
      for (int q = 0; q < 4; q++) begin
        if (sum_valid[q]) begin
          if (owed[q])
            fail($sformatf("quadrant %0d: sums sent again before its gain", q));
          expected[q] = model_update(q, sum_count[26 * q +: 26], sum_charge[26 * q +: 26],
                                     sum_pixels[11 * q +: 11], frame_broken[q]);
          bound[q]    = LATENCY_PER_DIVISION * (1 + service_order.size());
          sent_at[q]  = cycle;
          owed[q]     = 1'b1;
          service_order.push_back(q);
        end
      end
    end
  end

  // Stimulus

  task automatic apply_reset(int cycles);
    @(posedge pix_clk);
    pix_rst_n <= 1'b0;
    repeat (cycles) @(posedge pix_clk);
    pix_rst_n <= 1'b1;
  endtask

  // Each quadrant sends at its own skew, and lanes without sums carry random data
  task automatic send(sums_t sums [4]);
    int last = 0;
    foreach (sums[q])
      if (sums[q].present && sums[q].skew > last)
        last = sums[q].skew;
    for (int t = 0; t <= last; t++) begin
      for (int q = 0; q < 4; q++) begin
        bit now = sums[q].present && sums[q].skew == t;
        sum_valid[q]              <= now;
        sum_count[26 * q +: 26]   <= now ? sums[q].count  : 26'($urandom);
        sum_charge[26 * q +: 26]  <= now ? sums[q].charge : 26'($urandom);
        sum_pixels[11 * q +: 11]  <= now ? sums[q].pixels : 11'($urandom);
        frame_broken[q]           <= now ? sums[q].broken : 1'($urandom);
      end
      @(posedge pix_clk);
    end
    sum_valid <= '0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    do begin
      @(posedge pix_clk);
      waited++;
    end while ((owed[0] || owed[1] || owed[2] || owed[3]) && waited < 200);
    if (owed[0] || owed[1] || owed[2] || owed[3]) begin
      fail($sformatf("gains still owed after 200 cycles (%b%b%b%b)", owed[3], owed[2], owed[1], owed[0]));
      model_reset();
    end
  endtask

  task automatic send_and_wait(sums_t sums [4]);
    send(sums);
    wait_idle();
  endtask

  function automatic sums_t sums_of(logic [25:0] count, logic [25:0] charge, logic [10:0] pixels = 11'd1024,
                                    bit broken = 1'b0, int skew = 0);
    sums_t s;
    s.count  = count;
    s.charge = charge;
    s.pixels = pixels;
    s.broken = broken;
    s.skew   = skew;
    s.present = 1'b1;
    return s;
  endfunction

  function automatic void check_gain(int q, logic [15:0] value, string name);
    if (last_gain[q] !== value)
      fail($sformatf("%s: quadrant %0d gain 0x%h, expected 0x%h", name, q, last_gain[q], value));
  endfunction

  // Sums for a ratio of parts/200, scaled at random so that the divider sees many operands
  function automatic sums_t step_sums(int parts, bit together);
    int unit = 1 + int'($urandom_range(299_999));
    sums_t s = sums_of(26'(unit * parts), 26'(unit * 200), 11'($urandom_range(1024, 64)));
    s.skew = together ? 0 : int'($urandom_range(8));
    return s;
  endfunction

  function automatic logic [15:0] ratio_of_parts(int parts);
    return 16'((longint'(parts) << 14) / 200);
  endfunction

  // Steps of +0.5%, -0.5%, +1% and -1%, one per quadrant, then back to 1.000
  task automatic step_test(int k);
    int    up   [4] = '{201, 199, 202, 198};
    int    down [4] = '{200, 200, 200, 200};
    int    frames = 10 << k;
    sums_t sums [4];

    apply_reset(3);
    solver_on    <= 1'b1;
    filter_shift <= 4'(k);
    min_pixels   <= 11'd64;

    for (int half = 0; half < 2; half++) begin
      for (int n = 0; n < frames; n++) begin
        bit together = $urandom_range(3) == 0;
        foreach (sums[q])
          sums[q] = step_sums(half == 0 ? up[q] : down[q], together);
        send_and_wait(sums);
      end
      foreach (sums[q]) begin
        int target = int'(ratio_of_parts(half == 0 ? up[q] : down[q]));
        int got    = int'(last_gain[q]);
        if (got < target - 1 || got > target + 1)
          fail($sformatf("k = %0d: quadrant %0d gain %0d after %0d frames, target %0d", k, q, got, frames, target));
      end
      if (half == 0)
        $display("k = %0d, %0d frames after the steps: gains 0x%h 0x%h 0x%h 0x%h", k, frames,
                 last_gain[0], last_gain[1], last_gain[2], last_gain[3]);
      else
        $display("k = %0d, %0d frames back at 1.000: gains 0x%h 0x%h 0x%h 0x%h", k, frames,
                 last_gain[0], last_gain[1], last_gain[2], last_gain[3]);
    end
  endtask

  // Divider edges at k = 0, where the gain equals the ratio
  task automatic divider_test();
    sums_t sums [4];

    apply_reset(3);
    solver_on    <= 1'b1;
    filter_shift <= 4'd0;
    min_pixels   <= 11'd0;

    sums[0] = sums_of(26'd0, 26'd1000);
    sums[1] = sums_of(26'd4000, 26'd1000);
    sums[2] = sums_of(26'd3999, 26'd1000);
    sums[3] = sums_of(26'h3FF_FFFF, 26'h3FF_FFFF);
    send_and_wait(sums);
    check_gain(0, 16'h0000, "zero count");
    check_gain(1, 16'hFFFF, "ratio 4.0 saturated");
    check_gain(2, 16'hFFEF, "ratio 3.999");
    check_gain(3, 16'h4000, "largest sums");

    sums[0] = sums_of(26'h3FF_FFFF, 26'd1);
    sums[1] = sums_of(26'd1, 26'h3FF_FFFF);
    sums[2] = sums_of(26'd3, 26'd1);
    sums[3] = sums_of(26'h2AA_AAAA, 26'h3FF_FFFF, 11'd0);
    send_and_wait(sums);
    check_gain(0, 16'hFFFF, "largest count over 1");
    check_gain(1, 16'h0000, "1 over largest charge");
    check_gain(2, 16'hC000, "ratio 3");
    check_gain(3, 16'h2AAA, "ratio 2/3 with no pixels and MIN_PIXELS 0");

    // Random operands of random length
    for (int n = 0; n < 150; n++) begin
      foreach (sums[q]) begin
        logic [25:0] count  = 26'($urandom) >> $urandom_range(25);
        logic [25:0] charge = (26'($urandom) >> $urandom_range(25)) | 26'd1;
        sums[q] = sums_of(count, charge);
        sums[q].skew = int'($urandom_range(8));
      end
      send_and_wait(sums);
    end
  endtask

  // Frames that leave the gain unchanged, and the manual gains
  task automatic hold_test();
    sums_t sums [4];
    sums_t none [4];

    apply_reset(3);
    solver_on    <= 1'b1;
    filter_shift <= 4'd0;
    min_pixels   <= 11'd100;
    foreach (none[q])
      none[q].present = 1'b0;

    // Gains to 1.25 first
    foreach (sums[q])
      sums[q] = sums_of(26'd1_250_000, 26'd1_000_000, 11'd100);
    send_and_wait(sums);
    foreach (sums[q])
      check_gain(q, 16'h5000, "gain 1.25");

    sums[0] = sums_of(26'd2_000_000, 26'd1_000_000, 11'd1024, 1'b1);
    sums[1] = sums_of(26'd2_000_000, 26'd1_000_000, 11'd99);
    sums[2] = sums_of(26'd2_000_000, 26'd0);
    sums[3] = sums_of(26'd2_000_000, 26'd1_000_000, 11'd100);
    send_and_wait(sums);
    check_gain(0, 16'h5000, "broken frame");
    check_gain(1, 16'h5000, "too few pixels");
    check_gain(2, 16'h5000, "zero charge");
    check_gain(3, 16'h8000, "MIN_PIXELS exactly");

    // Quadrants alone, one after another
    for (int q = 0; q < 4; q++) begin
      sums    = none;
      sums[q] = sums_of(26'd1_500_000, 26'd1_000_000, 11'd1024, 1'b0, 0);
      send_and_wait(sums);
      check_gain(q, 16'h6000, "quadrant alone");
    end

    // Solver off: the manual gains apply and become the filter states
    solver_on   <= 1'b0;
    manual_gain <= {16'hFFFF, 16'h0001, 16'h4567, 16'h3000};
    foreach (sums[q])
      sums[q] = sums_of(26'd2_000_000, 26'd1_000_000, 11'd1024, q == 1, q);
    send_and_wait(sums);
    for (int q = 0; q < 4; q++)
      check_gain(q, manual_gain[16 * q +: 16], "manual gain");

    // Solver on again at k = 8, ratio 1.0, from the manual state 0x456700 of quadrant 1:
    // G = 0x456700 + ((0x400000 - 0x456700) >> 8) = 4548352 - 1383 = 4546969, gain 0x4562
    solver_on    <= 1'b1;
    filter_shift <= 4'd8;
    foreach (sums[q])
      sums[q] = sums_of(26'd1_000_000, 26'd1_000_000, 11'd1024);
    send_and_wait(sums);
    check_gain(1, 16'h4562, "filter from the manual state");

    // Shifts above 8 act as 8
    filter_shift <= 4'd15;
    foreach (sums[q])
      sums[q] = sums_of(26'd1_100_000, 26'd1_000_000, 11'd1024, 1'b0, 3 - q);
    for (int n = 0; n < 20; n++)
      send_and_wait(sums);
  endtask

  // Arrival order and back-to-back sums
  task automatic order_test();
    sums_t sums [4];

    apply_reset(3);
    solver_on    <= 1'b1;
    filter_shift <= 4'd2;
    min_pixels   <= 11'd64;

    // Reverse order one cycle apart, then two pairs
    foreach (sums[q])
      sums[q] = sums_of(26'(1_000_000 + 10_000 * q), 26'd1_000_000, 11'd1024, 1'b0, 3 - q);
    send_and_wait(sums);
    foreach (sums[q])
      sums[q] = sums_of(26'd900_000, 26'd1_000_000, 11'd1024, 1'b0, (q == 1 || q == 3) ? 0 : 1);
    send_and_wait(sums);

    // Each quadrant alone in turn with no gap: all served within one division of their sums
    foreach (sums[q])
      sums[q] = sums_of(26'd1_200_000, 26'd1_000_000, 11'd1024, 1'b0, LATENCY_PER_DIVISION * q);
    send_and_wait(sums);
  endtask

  // Reset in mid-division, then sums in the first cycle after the release
  task automatic reset_test();
    sums_t sums [4];

    apply_reset(3);
    solver_on    <= 1'b1;
    filter_shift <= 4'd0;
    min_pixels   <= 11'd64;
    foreach (sums[q])
      sums[q] = sums_of(26'd2_000_000, 26'd1_000_000);
    send(sums);
    repeat (5) @(posedge pix_clk);
    pix_rst_n <= 1'b0;
    repeat (4) @(posedge pix_clk);
    pix_rst_n <= 1'b1;
    foreach (sums[q])
      sums[q] = sums_of(26'd1_000_000, 26'd2_000_000, 11'd1024, 1'b0, q);
    send(sums);
    wait_idle();
    foreach (sums[q])
      check_gain(q, 16'h2000, "first sums after reset");
  endtask

  // One update from state g at the given ratio under one setting of solver_on and filter_shift
  function automatic logic [15:0] update_under(logic [23:0] g, logic [15:0] ratio_value, logic [15:0] manual, bit on,
                                               int k, output logic [23:0] state);
    state = on ? filter(g, ratio_value, k) : {manual, 8'd0};
    return gain_of(state);
  endfunction

  function automatic sums_t sums_at_ratio(logic [15:0] ratio_value);
    int unit = 1 + int'($urandom_range(999));
    return sums_of(26'(int'(ratio_value) * unit), 26'(16384 * unit), 11'($urandom_range(1024, 64)));
  endfunction

  // solver_on and filter_shift change together, as one CTRL write, in each cycle from the arrival of
  // four quadrants' sums to the last of their gains. The states start at the given gains.
  task automatic ctrl_change_test(string name, bit old_on, int old_k, bit new_on, int new_k, logic [15:0] start [4],
                                  logic [15:0] target [4], logic [15:0] manual [4]);
    int    last = LATENCY_PER_DIVISION + 3 * 9;
    int    taken_before [2] = settings_taken;
    sums_t sums [4];

    for (int delay = 0; delay <= last; delay++) begin
      apply_reset(3);
      min_pixels   <= 11'd64;
      manual_gain  <= {manual[3], manual[2], manual[1], manual[0]};
      solver_on    <= 1'b1;
      filter_shift <= 4'd0;
      foreach (sums[q])
        sums[q] = sums_at_ratio(start[q]);
      send_and_wait(sums);
      foreach (sums[q])
        check_gain(q, start[q], {name, ": start"});

      // update under test
      solver_on    <= old_on;
      filter_shift <= 4'(old_k);
      foreach (sums[q]) begin
        sums[q] = sums_at_ratio(target[q]);
        legal_gain[q][0] = update_under(model_g[q], target[q], manual[q], old_on, old_k, legal_state[q][0]);
        legal_gain[q][1] = update_under(model_g[q], target[q], manual[q], new_on, new_k, legal_state[q][1]);
        if (legal_gain[q][0] === legal_gain[q][1])
          fail($sformatf("%s: quadrant %0d has gain 0x%h under both settings", name, q, legal_gain[q][0]));
        either_legal[q] = 1'b1;
      end
      fork
        send(sums);
        begin
          repeat (delay) @(posedge pix_clk);
          solver_on    <= new_on;
          filter_shift <= 4'(new_k);
        end
      join
      wait_idle();
      foreach (either_legal[q])
        if (either_legal[q])
          fail($sformatf("%s: quadrant %0d update unchecked", name, q));
    end
    $display("%s: %0d updates under the old settings and %0d under the new", name,
             settings_taken[0] - taken_before[0], settings_taken[1] - taken_before[1]);
  endtask

  // CTRL writes that meet the updates
  task automatic ctrl_write_test();
    logic [15:0] reset_gain [4] = '{16'h4000, 16'h4000, 16'h4000, 16'h4000};
    logic [15:0] moved_gain [4] = '{16'h5000, 16'h2800, 16'h7000, 16'h3800};

    ctrl_change_test("solver off, k 0 to 8", 1'b1, 0, 1'b0, 8, reset_gain,
                     '{16'h2A3F, 16'h5C21, 16'h3301, 16'h7A10}, '{16'h6000, 16'h5000, 16'h3000, 16'h7000});
    ctrl_change_test("solver off, k 6 to 4", 1'b1, 6, 1'b0, 4, moved_gain,
                     '{16'h2400, 16'h7C00, 16'h2200, 16'h6C00}, '{16'h4800, 16'h3C00, 16'h6400, 16'h2C00});
    ctrl_change_test("solver on, k 6 to 4", 1'b1, 6, 1'b1, 4, moved_gain,
                     '{16'h2400, 16'h7C00, 16'h2200, 16'h6C00}, '{16'h4800, 16'h3C00, 16'h6400, 16'h2C00});
  endtask

  initial begin
    apply_reset(4);
    repeat (2) @(posedge pix_clk);

    divider_test();
    hold_test();
    order_test();
    ctrl_write_test();
    reset_test();
    for (int k = 0; k <= 8; k++)
      step_test(k);

    $display("Latency: at most %0d cycles alone and %0d in a queue", max_latency_alone, max_latency_together);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "gain solver checks failed");
    end
  end
endmodule
