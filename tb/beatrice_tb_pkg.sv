// Register map, frame plans and random source of the top-level testbench
package beatrice_tb_pkg;

  // Fabric-side registers
  localparam logic [15:0] ID_ADDR     = 16'h0000;
  localparam logic [15:0] BRIDGE_ADDR = 16'h0004;
  localparam logic [31:0] ID_VALUE    = 32'h4245_0100;

  // Pixel-side registers
  localparam logic [15:0] CTRL_ADDR            = 16'h0100;
  localparam logic [15:0] DWELL_ADDR           = 16'h0104;
  localparam logic [15:0] COMMIT_ADDR          = 16'h0108;
  localparam logic [15:0] STATUS_ADDR          = 16'h010C;
  localparam logic [15:0] BROKEN_COUNT_ADDR    = 16'h0110;
  localparam logic [15:0] DROP_COUNT_ADDR      = 16'h0114;
  localparam logic [15:0] OUT_DROP_WORDS_ADDR  = 16'h0118;
  localparam logic [15:0] OUT_DROP_FRAMES_ADDR = 16'h011C;
  localparam logic [15:0] MIN_PIXELS_ADDR      = 16'h0120;
  localparam logic [15:0] FRAME_COUNT_ADDR     = 16'h0124;
  localparam logic [15:0] MANUAL_GAIN_ADDR     = 16'h0130;
  localparam logic [15:0] GAIN_ADDR            = 16'h0140;

  // STATUS bits
  localparam int EXCESS         = 0;
  localparam int LAG_FILL       = 1;
  localparam int EARLY_SYNC     = 2;
  localparam int SHORT_GAP      = 3;
  localparam int DROPPED        = 4;
  localparam int OUT_CUT        = 5;
  localparam int OUT_DROP       = 6;
  localparam int ALIGN_OVERFLOW = 7;

  // Quadrant register indexes
  localparam int WIN_LO       = 16;
  localparam int WIN_HI       = 17;
  localparam int SHIFTS       = 18;
  localparam int QSTAT        = 32;
  localparam int SAT_COUNT    = 33;
  localparam int FORCED_COUNT = 34;

  localparam int BROADCAST = -1;

  function automatic logic [15:0] quadrant_addr(int q, int index);
    if (q == BROADCAST)
      return 16'(16'h0200 + 4 * index);
    return 16'(16'h0400 + 16'h0100 * q + 4 * index);
  endfunction

  function automatic logic [15:0] map_addr(int q, int lane, int word, int half);
    return 16'h8000 | 16'(q << 13) | 16'(lane << 12) | 16'(word << 3) | 16'(half << 2);
  endfunction

  // Sparse maps, a cross along the centre lines in 1,696 bus writes instead of 8,192. Pixels are lit
  // only in local rows 0 and 1 and columns 0 and 1 (beat 16y holds columns 0 and 1 of row y). Row 2
  // and columns 2 and 3 are written but dark, so a pixel of an unknown word has v = 0 and rate 0, and
  // stays out of the window while WIN_LO is at least 1.
  function automatic bit band_word(int word);
    return word < 32 || word % 16 == 0;
  endfunction

  function automatic bit cross_word(int word);
    return word < 48 || word % 16 < 2;
  endfunction

  // The n-th of the 62 band words, in order
  function automatic int band_word_number(int n);
    return (n < 32) ? n : 16 * (n - 30);
  endfunction

  // One frame of stimulus. The gap counts pixel cycles from the last beat sent before this
  // frame_sync to the frame_sync, so 64 gives a frame every 576 cycles without skew.
  typedef struct {
    int gap;
    int skew [4];
    int beats [4];
    int hole_beat;
    int hole_length;
    int stop_at;
    bit stuck [4];
  } frame_plan_t;

  function automatic frame_plan_t normal_plan(int gap = 64);
    frame_plan_t plan;
    plan.gap = gap;
    for (int q = 0; q < 4; q++) begin
      plan.skew[q]  = 0;
      plan.beats[q] = 512;
      plan.stuck[q] = 1'b0;
    end
    plan.hole_beat   = -1;
    plan.hole_length = 0;
    plan.stop_at     = 0;
    return plan;
  endfunction

  // Frame-level events that the interface rules give for a plan
  typedef struct {
    bit  accepted;
    bit  hold;
    bit  broken [4];
    bit  aborted;
    int  gap;
    int  sent [4];
    real sync_time;
  } frame_events_t;

  typedef enum int {CALIBRATED, ALTERNATING, SATURATING, CENTRE, BRIGHT} image_kind_t;

  // Shadow settings as written, and snapshots of them taken once the writes were seen done. A
  // commit loads the shadow as it stands at the committing frame's frame_sync.
  class shadow_snapshot;
    real                           done;
    beatrice_model_pkg::settings_t shadow [4];
    int                            dwell;
  endclass

  class shadow_record;
    beatrice_model_pkg::settings_t shadow [4];
    int                            dwell;
    bit                            dirty;
    shadow_snapshot                snapshots [$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int q = 0; q < 4; q++)
        shadow[q] = beatrice_model_pkg::settings_reset();
      dwell = 0;
      dirty = 1'b0;
      snapshots.delete();
    endfunction

    function void stamp(input real now);
      shadow_snapshot snapshot;
      if (!dirty)
        return;
      snapshot        = new;
      snapshot.done   = now;
      snapshot.shadow = shadow;
      snapshot.dwell  = dwell;
      snapshots.push_back(snapshot);
      dirty = 1'b0;
    endfunction

    // Hands the model what was written before the frame_sync at the given time
    function void apply(input beatrice_model_pkg::combiner model, input real sync_time);
      while (snapshots.size() > 0 && snapshots[0].done < sync_time) begin
        model.shadow       = snapshots[0].shadow;
        model.dwell_shadow = snapshots[0].dwell;
        void'(snapshots.pop_front());
      end
    endfunction
  endclass

  // One frame, queued for the process that makes, sends and models frames
  class frame_request;
    frame_plan_t   plan;
    image_kind_t   kind;
    int            sync_at = 0;
    bit            hold_model = 1'b0;
    bit            released = 1'b0;
    bit            done = 1'b0;
    frame_events_t events;
  endclass

  // What the output buffer may do with a predicted frame
  typedef enum int {WHOLE, CUT, ANY} admission_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PULSE} ready_pattern_t;

  // Every failed check ends up here
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  // xorshift32, so that a run repeats whatever the simulator does with its own seeds
  class random_source;
    logic [31:0] state;

    function new(int seed);
      state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // One AHB access, queued for the process that drives the bus. With check set, that process
  // compares the read data, and any ERROR is a failure unless the caller looks at it.
  class bus_request;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size = 3'd2;
    bit          raw = 1'b0;
    bit          check = 1'b0;
    logic [31:0] expected;
    string       name;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          done = 1'b0;

    function void finish();
      if (raw)
        return;
      if (error)
        fail($sformatf("%s of 0x%04h ended with ERROR", write ? "write" : "read", addr));
      else if (check && rdata !== expected)
        fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, addr, rdata, expected));
    endfunction
  endclass

  // One frame's pixels. Images stay in an object and go by handle, because copying a 64x64
  // array unrolls into thousands of lines.
  class frame_image;
    logic [12:0] counts [64][64];
    logic [15:0] charges [64][64];

    static function int quadrant_of(input int row, input int col);
      return (row >= 32 ? 2 : 0) + (col >= 32 ? 1 : 0);
    endfunction

    // Charge about eight times the count, a few percent higher in each quadrant, so that the
    // solver has a different ratio to find in each
    static function logic [15:0] charge_for(input random_source rng, input int count, input int percent);
      int charge = count * 8 * percent / 100 + rng.range(-150, 150);
      return 16'((charge < 0) ? 0 : (charge > 65535) ? 65535 : charge);
    endfunction

    function void make(input image_kind_t kind, input int frame, input random_source rng);
      int levels [4];
      int corner [4];
      for (int q = 0; q < 4; q++) begin
        levels[q] = (q == (frame % 4)) ? 7000 : 300 + 1200 * ((q + frame) % 4);
        corner[q] = (frame % 2 == 0) ? 8191 - 2700 * q : 40 + 2000 * q;
      end

      for (int row = 0; row < 64; row++)
        for (int col = 0; col < 64; col++) begin
          int q = quadrant_of(row, col);
          int count;
          int percent = 100 + 4 * q;
          case (kind)
            ALTERNATING: begin
              count = rng.range(300, 5000);
              percent = (frame % 2 == 0) ? 100 + 4 * q : 125 - 6 * q;
            end
            SATURATING:
              count = rng.range(200, 2000);
            BRIGHT:
              count = rng.range(0, 8191);
            CENTRE: begin
              count = levels[q] + rng.range(0, 63);
              if (row == 31 || row == 32 || col == 31 || col == 32)
                count = (frame % 2 == 0) ? 8000 - rng.range(0, 63) : rng.range(0, 63);
              if ((row == 31 || row == 32) && (col == 31 || col == 32))
                count = corner[q];
            end
            default:
              count = rng.range(300, 5000);
          endcase
          counts[row][col]  = 13'(count);
          case (kind)
            SATURATING: charges[row][col] = 16'(rng.range(60000, 61500));
            BRIGHT:     charges[row][col] = 16'(rng.range(64000, 65535));
            default:    charges[row][col] = charge_for(rng, count, percent);
          endcase
        end
    endfunction

    // All pixels zero, as the quadrants receive a frame that is filled in whole
    function void zero();
      foreach (counts[row, col]) begin
        counts[row][col]  = '0;
        charges[row][col] = '0;
      end
    endfunction

    // Darkens every pixel outside the band of the sparse maps
    function void keep_band();
      for (int q = 0; q < 4; q++)
        for (int b = 0; b < 512; b++)
          if (!band_word(b))
            for (int lane = 0; lane < 2; lane++) begin
              int row = beatrice_model_pkg::det_row(q, b / 16);
              int col = beatrice_model_pkg::det_col(q, 2 * (b % 16) + lane);
              counts[row][col]  = '0;
              charges[row][col] = '0;
            end
    endfunction

    // Stream q as its quadrant receives it after the given number of zero beats of lag fill at the
    // start of the frame. Its own beats move back by as many, and its last ones become excess beats.
    function void fill_ahead(input int q, input int beats);
      for (int b = 511; b >= 0; b--)
        for (int lane = 0; lane < 2; lane++) begin
          int row = beatrice_model_pkg::det_row(q, b / 16);
          int col = beatrice_model_pkg::det_col(q, 2 * (b % 16) + lane);
          if (b >= beats) begin
            int from_row = beatrice_model_pkg::det_row(q, (b - beats) / 16);
            int from_col = beatrice_model_pkg::det_col(q, 2 * ((b - beats) % 16) + lane);
            counts[row][col]  = counts[from_row][from_col];
            charges[row][col] = charges[from_row][from_col];
          end else begin
            counts[row][col]  = '0;
            charges[row][col] = '0;
          end
        end
    endfunction

    // Once the frame is sent, the pixels of beats that never came become the zero pixels of lag
    // fill or of the early frame_sync, as the quadrants receive them
    function void receive(input int sent [4]);
      for (int q = 0; q < 4; q++)
        for (int b = (sent[q] < 512 ? sent[q] : 512); b < 512; b++)
          for (int lane = 0; lane < 2; lane++) begin
            int row = beatrice_model_pkg::det_row(q, b / 16);
            int col = beatrice_model_pkg::det_col(q, 2 * (b % 16) + lane);
            counts[row][col]  = '0;
            charges[row][col] = '0;
          end
    endfunction
  endclass

endpackage
