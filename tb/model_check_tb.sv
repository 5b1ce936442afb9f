// Reference model against hand-computed values

module model_check_tb;
  import beatrice_model_pkg::*;

  int errors = 0;

  function automatic void check(string name, longint actual, longint expected);
    if (actual != expected) begin
      errors++;
      $display("BENCH FAIL %s: got %0d, expected %0d", name, actual, expected);
    end
  endfunction

  logic [12:0]  counts  [64][64];
  logic [15:0]  charges [64][64];
  logic [191:0] words   [512];
  bit           broken  [4];
  bit           none    [4] = '{default: 1'b0};
  bit           ended, bad;

  task automatic fill(int count, int charge);
    foreach (counts[r, c]) begin
      counts[r][c]  = 13'(count);
      charges[r][c] = 16'(charge);
    end
  endtask

  task automatic check_all_words(string name, logic [23:0] value);
    int wrong = 0;
    foreach (words[b])
      if (words[b] !== {8{value}})
        wrong++;
    check(name, wrong, 0);
  endtask

  initial begin
    settings_t s;
    pixel_t    p;
    combiner   m;

    // Plain pixel
    // count 1000, charge 30000, r 5000, gain 0x4800, offset 1000, tau 0x1000, gq 0x4400,
    // rate_shift 2, tau_shift 8, w0[2] 0x5000, slope[2] 0xF000 (-0.125)
    //   f      = 0x4000 + (4096 * 5000 >> 20) = 16384 + 19 = 16403
    //   c_corr = 1000 * 16403 >> 8 = 64074
    //   q_cal  = 29000 * 18432 >> 8 = 2088000
    //   q_x    = 2088000 * 17408 >> 14 = 2218500
    //   rs     = 20000, so s = 2 and t = 625 & 255 = 113
    //   w      = 20480 + (-4096 * 113 >> 8) = 20480 - 1808 = 18672
    //   v      = 2218500 + floor(18672 * (64074 - 2218500) / 32768) = 2218500 - 1227645 = 990855
    s = settings_reset();
    s.rate_shift = 2'd2;
    s.w0[2]      = 16'h5000;
    s.slope[2]   = 16'hF000;
    p = pixel(13'd1000, 16'd30000, 17'd5000, map_word(1'b0, 16'h4800, 16'd1000, 16'h1000), s, 16'h4400);
    check("plain c_corr", p.c_corr, 64074);
    check("plain q_cal", p.q_cal, 2088000);
    check("plain v", p.v, 990855);
    check("plain in_window", p.in_window, 1);
    check("plain qx_sat", p.qx_sat, 0);

    // Window edges
    s.win_lo = 17'd5000;
    s.win_hi = 17'd5000;
    p = pixel(13'd1000, 16'd30000, 17'd5000, map_word(1'b0, 16'h4800, 16'd1000, 16'h1000), s, 16'h4400);
    check("window at both limits", p.in_window, 1);
    s.win_hi = 17'd4999;
    p = pixel(13'd1000, 16'd30000, 17'd5000, map_word(1'b0, 16'h4800, 16'd1000, 16'h1000), s, 16'h4400);
    check("window above WIN_HI", p.in_window, 0);

    // Masked pixel
    p = pixel(13'd1000, 16'd30000, 17'd5000, map_word(1'b1, 16'h4800, 16'd1000, 16'h1000), settings_reset(), 16'h4400);
    check("masked v", p.v, 0);
    check("masked in_window", p.in_window, 0);

    // Charge below offset
    p = pixel(13'd0, 16'd500, 17'd0, map_word(1'b0, 16'h4000, 16'd1000, 16'h0000), settings_reset(), 16'h4000);
    check("offset above charge", p.q_cal, 0);

    // O1 pixel: q_cal 60000, gq 1.10 (18022), weight 0
    //   q_cal = 60000 * 16384 >> 8 = 3840000
    //   q_x   = 3840000 * 18022 >> 14 = 4223906, which is v with w = 0
    s = settings_reset();
    foreach (s.w0[i])
      s.w0[i] = 16'h0000;
    p = pixel(13'd0, 16'd60000, 17'd0, map_word(1'b0, 16'h4000, 16'd0, 16'd0), s, 16'd18022);
    check("O1 q_cal", p.q_cal, 3840000);
    check("O1 v", p.v, 4223906);
    check("O1 qx_sat", p.qx_sat, 0);

    // Saturating q_x: 65535 * 32768 >> 8 = 8388480, then * 65535 >> 14 = 33553407 > 2^24 - 1
    //   v = 16777215 + floor(16384 * (0 - 16777215) / 32768) = 16777215 - 8388608 = 8388607
    p = pixel(13'd0, 16'd65535, 17'd0, map_word(1'b0, 16'h8000, 16'd0, 16'd0), settings_reset(), 16'hFFFF);
    check("q_x saturated", p.qx_sat, 1);
    check("q_x saturated v", p.v, 8388607);

    // Rates on a ramp, counts[r][c] = 64 r + c
    foreach (counts[r, c])
      counts[r][c] = 13'(64 * r + c);
    // (0, 10): rows 0, 0, 1 and columns 9 to 11: 2 * 30 + (192 + 30) = 282
    check("rate on the edge", rate(counts, 0, 10), 282);
    // (0, 0): 2 * (0 + 0 + 1) + (64 + 64 + 65) = 195
    check("rate at the outer corner", rate(counts, 0, 0), 195);
    // (63, 63): 2 * (4094 + 4095 + 4095) + (4030 + 4031 + 4031) = 36660
    check("rate at the far corner", rate(counts, 63, 63), 36660);

    // Rates at the centre, 1000 in quadrant 3 and 0 elsewhere
    foreach (counts[r, c])
      counts[r][c] = (r >= 32 && c >= 32) ? 13'd1000 : 13'd0;
    check("rate at (31, 31)", rate(counts, 31, 31), 1000);
    check("rate at (31, 32)", rate(counts, 31, 32), 2000);
    check("rate at (32, 32)", rate(counts, 32, 32), 4000);
    check("rate at (40, 31)", rate(counts, 40, 31), 3000);

    // Geometry
    check("quadrant 0 row", det_row(0, 0), 31);
    check("quadrant 1 column", det_col(1, 5), 37);
    check("quadrant 2 row", det_row(2, 31), 63);
    check("quadrant 3 column", det_col(3, 0), 32);
    check("beat of (2, 5)", beat_of(2, 5), 34);
    foreach (counts[r, c]) begin
      counts[r][c]  = 13'(64 * r + c);
      charges[r][c] = 16'(1000 + 64 * r + c);
    end
    // Beat 17 of quadrant 2 is local row 1, columns 2 and 3: detector (33, 29) and (33, 28)
    check("rx beat", rx_data(counts, charges, 2, 17),
          {13'd2140, 16'd3140, 13'd2141, 16'd3141});

    // Loop filter, k = 8, ratio 1.000 to 1.010
    // ratio = (1010000 << 14) / 1000000 = 16547.84, truncated to 16547
    // step  = ((16547 << 8) - 0x400000) >> 8 = 41728 >> 8 = 163
    // gain  = (0x400000 + 163 + 128) >> 8 = 0x4001
    // The step is 163 and not 164 because the quotient is truncated before the filter.
    check("ratio 1.010", ratio(26'd1010000, 26'd1000000), 16547);
    check("filter step up", filter(24'h40_0000, 16'd16547, 8), 24'h40_0000 + 163);
    check("gain after step up", gain_of(filter(24'h40_0000, 16'd16547, 8)), 16'h4001);

    // The downward step floors: (16220 << 8) - 0x400000 = -41984, >> 8 = -164, and G rounds to 0x3FFF
    check("filter step down", filter(24'h40_0000, 16'd16220, 8), 24'h40_0000 - 164);
    check("gain after step down", gain_of(filter(24'h40_0000, 16'd16220, 8)), 16'h3FFF);
    check("ratio saturated", ratio(26'd4, 26'd1), 16'hFFFF);
    check("k above 8", filter(24'h40_0000, 16'd16547, 12), filter(24'h40_0000, 16'd16547, 8));

    // Combiner, one frame at reset settings with the manual gain set to 1.10
    // w = 0.5, so v = 3840000 / 2 = 1920000 and the output is 1920000 >> 6 = 30000
    m = new();
    foreach (m.map[q, lane, b])
      m.map[q][lane][b] = map_word(1'b0, 16'h4000, 16'd0, 16'd0);
    foreach (m.manual_gain[q])
      m.manual_gain[q] = 16'd18022;
    fill(0, 60000);
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("dwell 1 ends", ended, 1);
    check("dwell 1 good", bad, 0);
    check_all_words("reset settings output", 24'd30000);
    check("sum_charge", m.last_sum_charge[1], 1024 * 60000);
    check("sum_count", m.last_sum_count[1], 0);
    check("sum_pixels", m.last_sum_pixels[1], 1024);
    check("manual gain sent", m.gain_next[3], 18022);

    // O1 dwell: weight 0 and dwell 256 at gain 1.10
    // acc = 256 * 4223906 = 1081319936, >> 6 = 16895624, saturated to 0xFFFFFF in all 1024 pixels
    foreach (m.shadow[q])
      foreach (m.shadow[q].w0[i])
        m.shadow[q].w0[i] = 16'h0000;
    m.dwell_shadow   = 255;
    m.commit_pending = 1'b1;
    for (int frame = 1; frame <= 256; frame++) begin
      ended = m.frame(counts, charges, 1'b0, none, words, bad);
      check($sformatf("O1 frame %0d", frame), ended, frame == 256);
    end
    check("commit taken", m.commit_pending, 0);
    check("dwell loaded", m.dwell_active, 255);
    check_all_words("O1 output", 24'hFF_FFFF);
    foreach (m.sat_count[q])
      check($sformatf("O1 SAT_COUNT %0d", q), m.sat_count[q], 1024);

    // Output placement: quadrant 1 local (2, 5) is beat 34, odd, at detector (29, 37)
    // charge 640 gives v = 40960 / 2 = 20480 and a result of 320 in bits [95:72]
    m.reset();
    fill(0, 0);
    charges[29][37] = 16'd640;
    charges[63][31] = 16'd1280;
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("placement q1", words[34][95:72], 320);
    check("placement q2", words[496][119:96], 640);
    check("placement rest", words[34][71:0], 0);

    // Solver, k = 0: count 100 and charge 200 give sums 102400 and 204800, ratio 0.5 (0x2000)
    m.reset();
    m.solver_on    = 1'b1;
    m.filter_shift = 0;
    fill(100, 200);
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("solver sum_count", m.last_sum_count[0], 102400);
    check("solver sum_charge", m.last_sum_charge[0], 204800);
    check("solver gain", m.gain_next[0], 16'h2000);
    check("first frame gain", m.gain_active[0], 16'h4000);

    // A hold frame keeps the gain and marks its dwell bad
    ended = m.frame(counts, charges, 1'b1, none, words, bad);
    check("hold gain", m.gain_active[0], 16'h4000);
    check("hold dwell bad", bad, 1);
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("gain after hold", m.gain_active[0], 16'h2000);
    check("dwell good again", bad, 0);

    // A broken quadrant keeps its gain, the others move to ratio 1.5
    fill(300, 200);
    broken    = none;
    broken[2] = 1'b1;
    ended = m.frame(counts, charges, 1'b0, broken, words, bad);
    check("broken dwell bad", bad, 1);
    check("broken quadrant gain", m.gain_next[2], 16'h2000);
    check("other quadrant gain", m.gain_next[3], 16'h6000);

    // Too few pixels in the window: WIN_HI below the rate of 900 leaves none
    foreach (m.shadow[q])
      m.shadow[q].win_hi = 17'd899;
    m.commit_pending = 1'b1;
    fill(100, 200);
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("empty window", m.last_sum_pixels[0], 0);
    check("empty window gain", m.gain_next[0], 16'h6000);

    // A commit written inside a dwell waits for the next dwell
    m.dwell_shadow   = 1;
    m.commit_pending = 1'b1;
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("dwell 2 first frame", ended, 0);
    m.dwell_shadow   = 0;
    m.commit_pending = 1'b1;
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("dwell 2 last frame", ended, 1);
    check("commit still pending", m.commit_pending, 1);
    ended = m.frame(counts, charges, 1'b0, none, words, bad);
    check("dwell 1 after commit", ended, 1);
    check("commit done", m.commit_pending, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks", errors);
    $finish;
  end
endmodule
