// Output port of the testbench: out_ready patterns, and every word against the predicted frames
module output_monitor (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [191:0] out_data,
  input  logic         out_last,
  input  logic         out_bad
);
  import beatrice_tb_pkg::*;

  class expected_frame;
    logic [191:0] words [512];
    bit           bad;
    admission_t   admission;
    int           shortest;
    int           longest;
    int           number;
  endclass

  expected_frame expected [$];
  int pushed = 0;

  // Ready patterns
  ready_pattern_t pattern = READY_ALWAYS;
  int           percent  = 50;
  int           period   = 576;
  int           pulse_count = 0;
  int           low_left = 0;
  int           stall_frame  = -1;
  int           stall_words  = 0;
  int           stall_cycles = 0;
  random_source chance = new(5);

  // What was seen
  logic [191:0] words [$];
  int frames_delivered = 0;
  int frames_cut = 0;
  int frames_dropped = 0;
  int words_dropped = 0;
  int last_cut_length = 0;
  int frames_finished = 0;
  int valid_since_reset = 0;

  // Edges at which out_valid must be low, for a pixel reset too short for the pin to be seen
  // low at an edge
  int           quiet_edges = 0;

  bit           armed = 1'b0;
  bit           reset_before = 1'b0;
  bit           stalled = 1'b0;
  logic [191:0] held_data;
  logic         held_last;
  logic         held_bad;

  initial
    out_ready = 1'b0;

  function automatic void reseed(input int seed);
    chance = new(seed);
  endfunction

  function automatic logic next_ready();
    if (low_left > 0) begin
      low_left--;
      return 1'b0;
    end
    case (pattern)
      READY_RANDOM:
        return chance.below(100) < percent;
      READY_PULSE: begin
        pulse_count++;
        if (pulse_count < period)
          return 1'b0;
        pulse_count = 0;
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void push(input logic [191:0] frame_words [512], input bit bad, input admission_t admission,
                               input int shortest = 1, input int longest = 512);
    expected_frame frame = new;
    frame.words     = frame_words;
    frame.bad       = bad;
    frame.admission = admission;
    frame.shortest  = shortest;
    frame.longest   = longest;
    frame.number    = pushed++;
    expected.push_back(frame);
  endfunction

  // Frames lost in the output path by a pixel reset
  function automatic void flush();
    expected.delete();
    words.delete();
    stalled = 1'b0;
  endfunction

  // A reset pulse between two edges, which the edge process below cannot see
  function automatic void pulse_reset();
    armed             = 1'b1;
    reset_before      = 1'b0;
    stalled           = 1'b0;
    valid_since_reset = 0;
    words.delete();
  endfunction

  // Once the output is quiet, frames that could be dropped and never came were dropped
  function automatic void settle();
    while (expected.size() > 0 && expected[0].admission == ANY) begin
      frames_dropped++;
      words_dropped += 512;
      void'(expected.pop_front());
    end
  endfunction

  function automatic bit quiet();
    return expected.size() == 0 && words.size() == 0;
  endfunction

  function automatic int first_difference(input expected_frame frame, input int length);
    for (int b = 0; b < length; b++)
      if (words[b] !== frame.words[b])
        return b;
    return -1;
  endfunction

  // Names the pixels of a wrong word by quadrant, lane and local position
  function automatic void show_difference(input expected_frame frame, input int b);
    int shown = 0;
    for (int b2 = b; b2 < words.size() && shown < 6; b2++) begin
      for (int q = 0; q < 4; q++) begin
        for (int lane = 0; lane < 2; lane++) begin
          logic [23:0] got  = words[b2][48 * q + 24 * lane +: 24];
          logic [23:0] want = frame.words[b2][48 * q + 24 * lane +: 24];
          if (got !== want && shown < 6) begin
            $display("mismatch in output frame %0d, word %0d, quadrant %0d, local row %0d column %0d: expected %0d, got %0d",
                     frame.number, b2, q, b2 / 16, 2 * (b2 % 16) + lane, want, got);
            shown++;
          end
        end
      end
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void finish_frame(input bit bad);
    int            length = words.size();
    int            difference;
    expected_frame frame;

    if (verbose)
      $display("output frame of %0d words%s at %0.1f us, %0d predicted", length, bad ? " with out_bad" : "",
               $realtime / 1000.0, expected.size());

    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("an output frame of %0d words came with no frame predicted", length));
        return;
      end
      frame      = expected[0];
      difference = first_difference(frame, length);
      if (difference < 0)
        break;
      if (frame.admission == ANY) begin
        frames_dropped++;
        words_dropped += 512;
        void'(expected.pop_front());
        continue;
      end
      show_difference(frame, difference);
      fail($sformatf("output frame %0d differs from the model from word %0d on (%0d words came)",
                     frame.number, difference, length));
      void'(expected.pop_front());
      return;
    end
    void'(expected.pop_front());

    if (length == 512 && bad == frame.bad) begin
      if (frame.admission == CUT)
        fail($sformatf("output frame %0d came whole where the buffer must cut it", frame.number));
    end else if (length == 512 && !bad) begin
      fail($sformatf("output frame %0d came without out_bad, but its dwell held a broken or held frame", frame.number));
    end else begin
      if (!bad)
        fail($sformatf("output frame %0d was cut after %0d words without out_bad", frame.number, length));
      else if (frame.admission == WHOLE)
        fail($sformatf("output frame %0d was cut after %0d words where it must come whole", frame.number, length));
      else if (frame.admission == CUT && (length < frame.shortest || length > frame.longest))
        fail($sformatf("output frame %0d was cut after %0d words, expected %0d to %0d", frame.number, length,
                       frame.shortest, frame.longest));
      frames_cut++;
      words_dropped += 512 - length;
      last_cut_length = length;
    end
    frames_delivered++;
  endfunction

  always @(posedge pix_clk) begin
    if (quiet_edges > 0) begin
      if (out_valid)
        fail("out_valid is high while the pixel domain is still held in reset");
      quiet_edges--;
    end

    if (!pix_rst_n) begin
      if (reset_before && out_valid)
        fail("out_valid is high during a pixel reset");
      reset_before      = 1'b1;
      armed             = 1'b1;
      stalled           = 1'b0;
      valid_since_reset = 0;
      words.delete();
    end else if (armed) begin
      reset_before = 1'b0;
      if (out_valid)
        valid_since_reset++;

      // Held while stalled
      if (stalled && (!out_valid || out_data !== held_data || out_last !== held_last || out_bad !== held_bad))
        fail("the output word changed while out_ready was low");

      if (out_valid && out_ready) begin
        words.push_back(out_data);
        if (out_bad && !out_last)
          fail("out_bad is high on a word without out_last");
        if (frames_finished == stall_frame && words.size() == stall_words)
          low_left = stall_cycles;
        if (out_last) begin
          finish_frame(out_bad);
          words.delete();
          frames_finished++;
        end else if (words.size() == 512) begin
          fail("the output frame has no out_last on its 512th word");
          words.delete();
        end
      end

      stalled   = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
      held_bad  = out_bad;
    end
    out_ready <= next_ready();
  end

endmodule
