// Bit-accurate frame-level reference model of Beatrice-HPC

package beatrice_model_pkg;

  typedef struct {
    logic [15:0] w0    [16];
    logic [15:0] slope [16];
    logic [16:0] win_lo, win_hi;
    logic [1:0]  rate_shift;
    logic [3:0]  tau_shift;
  } settings_t;

  typedef struct {
    logic [23:0] v, c_corr, q_cal;
    logic        in_window, qx_sat;
  } pixel_t;

  function automatic settings_t settings_reset();
    settings_t s;
    for (int i = 0; i < 16; i++) begin
      s.w0[i]    = 16'h4000;
      s.slope[i] = 16'h0000;
    end
    s.win_lo     = 17'h00000;
    s.win_hi     = 17'h1FFFF;
    s.rate_shift = 2'd0;
    s.tau_shift  = 4'd8;
    return s;
  endfunction

  function automatic logic [63:0] map_word(logic mask, logic [15:0] gain, logic [15:0] offset, logic [15:0] tau);
    return {mask, 15'd0, gain, offset, tau};
  endfunction

  // Per-pixel processing

  function automatic pixel_t pixel(logic [12:0] count, logic [15:0] charge, logic [16:0] rate,
                                   logic [63:0] map, settings_t s, logic [15:0] gq);
    pixel_t      p;
    logic        mask;
    logic [15:0] gain, offset, tau;
    longint      f, c_corr, q0, q_cal, q_x, rs, s_index, t, w, v;

    mask   = map[63];
    gain   = map[47:32];
    offset = map[31:16];
    tau    = map[15:0];

    f = 64'h4000 + ((longint'(tau) * longint'(rate)) >> (12 + s.tau_shift));
    if (f > 64'hFFFF)
      f = 64'hFFFF;
    c_corr = (longint'(count) * f) >> 8;

    q0    = (offset > charge) ? 0 : longint'(charge) - longint'(offset);
    q_cal = (q0 * longint'(gain)) >> 8;

    q_x      = (q_cal * longint'(gq)) >> 14;
    p.qx_sat = q_x > 64'hFF_FFFF;
    if (p.qx_sat)
      q_x = 64'hFF_FFFF;

    rs = longint'(rate) << s.rate_shift;
    if (rs > 64'h1_FFFF)
      rs = 64'h1_FFFF;
    s_index = rs >> 13;
    t       = (rs >> 5) & 64'hFF;

    w = longint'(s.w0[s_index[3:0]]) + ((longint'($signed(s.slope[s_index[3:0]])) * t) >>> 8);
    if (w < 0)
      w = 0;
    else if (w > 64'h8000)
      w = 64'h8000;

    v = q_x + ((w * (c_corr - q_x)) >>> 15);
    if (v < 0)
      v = 0;
    else if (v > 64'hFF_FFFF)
      v = 64'hFF_FFFF;

    p.c_corr    = 24'(c_corr);
    p.q_cal     = 24'(q_cal);
    p.v         = 24'(v);
    p.in_window = (rate >= s.win_lo) && (rate <= s.win_hi);

    // A masked pixel still reports its c_corr and q_cal, but they never reach the sums.
    if (mask) begin
      p.v         = 24'd0;
      p.in_window = 1'b0;
      p.qx_sat    = 1'b0;
    end
    return p;
  endfunction

  // Detector geometry

  function automatic int det_row(int q, int y);
    return (q < 2) ? 31 - y : 32 + y;
  endfunction

  function automatic int det_col(int q, int x);
    return (q % 2 == 0) ? 31 - x : 32 + x;
  endfunction

  function automatic int beat_of(int y, int x);
    return y * 16 + x / 2;
  endfunction

  // Beat b of stream q as the receiver sends it, odd pixel in [57:29]
  function automatic logic [57:0] rx_data(const ref logic [12:0] counts [64][64],
                                          const ref logic [15:0] charges [64][64],
                                          input int q, input int b);
    logic [28:0] pixels [2];
    for (int lane = 0; lane < 2; lane++) begin
      int row = det_row(q, b / 16);
      int col = det_col(q, 2 * (b % 16) + lane);
      pixels[lane] = {counts[row][col], charges[row][col]};
    end
    return {pixels[1], pixels[0]};
  endfunction

  function automatic logic [16:0] rate(const ref logic [12:0] counts [64][64], input int row, input int col);
    int sum = 0;
    for (int dr = -1; dr <= 1; dr++) begin
      for (int dc = -1; dc <= 1; dc++) begin
        int r = row + dr;
        int c = col + dc;
        r = (r < 0) ? 0 : (r > 63) ? 63 : r;
        c = (c < 0) ? 0 : (c > 63) ? 63 : c;
        sum += int'(counts[r][c]);
      end
    end
    return 17'(sum);
  endfunction

  // Gain solver

  function automatic logic [15:0] ratio(logic [25:0] sum_count, logic [25:0] sum_charge);
    longint quotient;
    quotient = (longint'(sum_count) << 14) / longint'(sum_charge);
    return (quotient > 64'hFFFF) ? 16'hFFFF : 16'(quotient);
  endfunction

  function automatic logic [23:0] filter(logic [23:0] g, logic [15:0] ratio, int k);
    longint step;
    if (k > 8)
      k = 8;
    if (k < 0)
      k = 0;
    step = ((longint'(ratio) << 8) - longint'(g)) >>> k;
    return 24'(longint'(g) + step);
  endfunction

  function automatic logic [15:0] gain_of(logic [23:0] g);
    longint rounded;
    rounded = (longint'(g) + 128) >> 8;
    return (rounded > 64'hFFFF) ? 16'hFFFF : 16'(rounded);
  endfunction

  class combiner;
    settings_t   active [4], shadow [4];
    logic [63:0] map [4][2][512];
    logic [31:0] acc [4][2][512];
    logic [23:0] g [4];
    logic [15:0] gain_next [4];
    logic [15:0] gain_active [4];
    bit          solver_on;
    int          filter_shift;
    int          min_pixels;
    logic [15:0] manual_gain [4];

    // Dwell counts as in the DWELL register (frames minus one)
    int          dwell_active, dwell_shadow, dwell_pos;
    bit          commit_pending;
    bit          dwell_marked_bad;

    int          sat_count [4];
    bit          qx_sat [4];

    logic [25:0] last_sum_count [4], last_sum_charge [4];
    logic [10:0] last_sum_pixels [4];

    // Memories power up as zero words and keep their contents through a reset
    function new();
      foreach (map[q, lane, word]) begin
        map[q][lane][word] = 64'd0;
        acc[q][lane][word] = 32'd0;
      end
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < 4; q++) begin
        active[q]          = settings_reset();
        shadow[q]          = settings_reset();
        g[q]               = 24'h40_0000;
        gain_next[q]       = 16'h4000;
        gain_active[q]     = 16'h4000;
        manual_gain[q]     = 16'h4000;
        sat_count[q]       = 0;
        qx_sat[q]          = 1'b0;
        last_sum_count[q]  = 26'd0;
        last_sum_charge[q] = 26'd0;
        last_sum_pixels[q] = 11'd0;
      end
      solver_on        = 1'b0;
      filter_shift     = 4;
      min_pixels       = 64;
      dwell_active     = 0;
      dwell_shadow     = 0;
      dwell_pos        = 0;
      commit_pending   = 1'b0;
      dwell_marked_bad = 1'b0;
    endfunction

    // One gain update of quadrant q from its sums, as the solver does it
    function void update_gain(int q, bit broken);
      if (!solver_on) begin
        g[q]         = {manual_gain[q], 8'd0};
        gain_next[q] = manual_gain[q];
        return;
      end
      if (!broken && int'(last_sum_pixels[q]) >= min_pixels && last_sum_charge[q] != 0)
        g[q] = filter(g[q], ratio(last_sum_count[q], last_sum_charge[q]), filter_shift);
      gain_next[q] = gain_of(g[q]);
    endfunction

    function bit frame(const ref logic [12:0] counts [64][64], const ref logic [15:0] charges [64][64],
                       input bit hold, input bit broken [4], output logic [191:0] words [512], output bit dwell_bad);
      bit first;
      bit last;

      // Commit and dwell position
      first = (dwell_pos == 0);
      if (first && commit_pending) begin
        for (int q = 0; q < 4; q++)
          active[q] = shadow[q];
        dwell_active   = dwell_shadow;
        commit_pending = 1'b0;
      end
      if (first)
        dwell_marked_bad = 1'b0;
      last = (dwell_pos == dwell_active);

      if (hold)
        dwell_marked_bad = 1'b1;
      foreach (broken[q])
        if (broken[q])
          dwell_marked_bad = 1'b1;

      foreach (words[b])
        words[b] = '0;

      for (int q = 0; q < 4; q++) begin
        longint sum_count  = 0;
        longint sum_charge = 0;
        int     sum_pixels = 0;

        if (!hold)
          gain_active[q] = gain_next[q];

        for (int b = 0; b < 512; b++) begin
          for (int lane = 0; lane < 2; lane++) begin
            int          row = det_row(q, b / 16);
            int          col = det_col(q, 2 * (b % 16) + lane);
            pixel_t      p;
            logic [31:0] result;

            p = pixel(counts[row][col], charges[row][col], rate(counts, row, col),
                      map[q][lane][b], active[q], gain_active[q]);
            if (p.qx_sat)
              qx_sat[q] = 1'b1;
            if (p.in_window) begin
              sum_count  += longint'(p.c_corr[23:6]);
              sum_charge += longint'(p.q_cal[23:6]);
              sum_pixels++;
            end

            acc[q][lane][b] = first ? 32'(p.v) : acc[q][lane][b] + 32'(p.v);

            if (last) begin
              result = acc[q][lane][b] >> 6;
              if (result > 32'hFF_FFFF) begin
                result = 32'hFF_FFFF;
                if (sat_count[q] < 16'hFFFF)
                  sat_count[q]++;
              end
              words[b][48 * q + 24 * lane +: 24] = result[23:0];
            end
          end
        end

        last_sum_count[q]  = (sum_count > 64'h3FF_FFFF) ? 26'h3FF_FFFF : 26'(sum_count);
        last_sum_charge[q] = (sum_charge > 64'h3FF_FFFF) ? 26'h3FF_FFFF : 26'(sum_charge);
        last_sum_pixels[q] = 11'(sum_pixels);
        update_gain(q, broken[q]);
      end

      dwell_bad = last && dwell_marked_bad;
      dwell_pos = last ? 0 : dwell_pos + 1;
      return last;
    endfunction
  endclass

endpackage
