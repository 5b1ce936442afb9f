// Unit testbench of out_align, out_buffer and out_stage with the kit's macro model

`timescale 1ns/1ps

module out_buffer_tb;

  localparam int FRAMES = 10;
  localparam int BEATS = 512;
  localparam int PERIOD = BEATS + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // Results from the quadrants
  logic [3:0]   res_valid = '0;
  logic [3:0]   res_last = '0;
  logic [191:0] res_data = '0;
  logic         dwell_bad = 1'b0;

  // Output port
  logic         out_valid;
  logic         out_last;
  logic         out_bad;
  logic [191:0] out_data;
  logic         out_ready = 1'b1;

  // Design
  logic         align_valid;
  logic         align_last;
  logic [191:0] align_data;
  logic         overflow;
  logic         buffer_valid;
  logic         buffer_last;
  logic         buffer_bad;
  logic [191:0] buffer_data;
  logic         buffer_ready;
  logic         ev_out_cut;
  logic         ev_out_drop_frame;
  logic         ev_out_drop_word;

  out_align u_align (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0),
    .res_valid (res_valid), .res_last (res_last[0]), .res_data (res_data),
    .word_valid (align_valid), .word_last (align_last), .word_data (align_data), .overflow (overflow)
  );

  out_buffer u_buffer (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0),
    .in_valid (align_valid), .in_last (align_last), .in_data (align_data), .dwell_bad (dwell_bad),
    .word_valid (buffer_valid), .word_last (buffer_last), .word_bad (buffer_bad), .word_data (buffer_data),
    .word_ready (buffer_ready),
    .ev_out_cut (ev_out_cut), .ev_out_drop_frame (ev_out_drop_frame), .ev_out_drop_word (ev_out_drop_word)
  );

  out_stage u_stage (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0),
    .in_valid (buffer_valid), .in_last (buffer_last), .in_bad (buffer_bad), .in_data (buffer_data),
    .in_ready (buffer_ready),
    .out_valid (out_valid), .out_last (out_last), .out_bad (out_bad), .out_data (out_data),
    .out_ready (out_ready)
  );

  // Checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("BENCH FAIL %0t: %s", $time, what);
    end
  endtask

  // Result word of one quadrant: frame, beat, quadrant and a pattern
  function automatic logic [47:0] result(input int frame, input int beat, input int q);
    return {8'(frame), 9'(beat), 2'(q), 29'(beat * 7919 + frame * 104729 + q * 31)};
  endfunction

  // Test selection
  string test_name;
  bit    frame_bad [FRAMES];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
  end

  // Stimulus. Each frame starts PERIOD cycles after the one before, and
  // every quadrant is late by its own skew of up to 8 cycles. Gaps inside a
  // frame are the same in all quadrants, as they come from the streams.
  int cycle = 0;
  int frame_start [FRAMES];
  int skew [FRAMES][4];
  bit gap [FRAMES][BEATS + 200];
  int beat_cycle [FRAMES][BEATS];
  int stall_from = -1;
  int stall_to = -1;

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      int position;
      frame_start[f] = 20 + f * (PERIOD + 40);
      frame_bad[f] = ($urandom % 3) == 0;
      for (int q = 0; q < 4; q++) begin
        skew[f][q] = $urandom % 9;
      end
      position = 0;
      for (int b = 0; b < BEATS; b++) begin
        if (test_name != "steady" && ($urandom % 10) == 0) begin
          position++;
        end
        beat_cycle[f][b] = frame_start[f] + position;
        position++;
      end
    end
    if (test_name == "stall") begin
      stall_from = frame_start[0];
      stall_to = frame_start[0] + 700;
    end else if (test_name == "long_stall") begin
      stall_from = frame_start[1] + 100;
      stall_to = frame_start[1] + 3000;
    end
  end

  // Drive results at the falling edge
  int next_beat [FRAMES][4];

  always @(negedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    logic [3:0]   valid;
    logic [3:0]   last;
    logic [191:0] data;
    valid = '0;
    last = '0;
    data = '0;
    for (int f = 0; f < FRAMES; f++) begin
      for (int q = 0; q < 4; q++) begin
        int b;
        b = next_beat[f][q];
        if (b < BEATS && beat_cycle[f][b] + skew[f][q] == cycle) begin
          valid[q] = 1'b1;
          last[q] = (b == BEATS - 1);
          data[48*q +: 48] = result(f, b, q);
          next_beat[f][q] = b + 1;
        end
      end
      if (cycle == frame_start[f]) begin
        dwell_bad = frame_bad[f];
      end
    end
    res_valid = valid;
    res_last = last;
    res_data = data;
    case (test_name)
      "random": out_ready = $urandom % 2;
      "stall", "long_stall": out_ready = !(cycle >= stall_from && cycle < stall_to);
      default: out_ready = 1'b1;
    endcase
  end

  // Output checker
  int  out_frame = -1;
  int  out_count = 0;
  int  last_frame = -1;
  int  words_out = 0;
  int  frames_whole = 0;
  int  frames_cut = 0;
  int  frames_skipped = 0;
  int  cut_events = 0;
  int  drop_frame_events = 0;
  int  drop_word_events = 0;
  int  words_dropped_expected = 0;
  int  overflows = 0;
  int  first_out_cycle = -1;
  int  last_out_cycle = 0;
  bit           held_valid = 1'b0;
  logic [193:0] held_word;

  always @(posedge clk) begin
    if (rst_n) begin
      cut_events += int'(ev_out_cut);
      drop_frame_events += int'(ev_out_drop_frame);
      drop_word_events += int'(ev_out_drop_word);
      overflows += int'(overflow);

      // Held while not taken
      if (held_valid) begin
        check(out_valid && {out_last, out_bad, out_data} == held_word, "output held while out_ready is low");
      end
      held_valid = out_valid && !out_ready;
      held_word = {out_last, out_bad, out_data};

      if (out_valid && out_ready) begin
        int frame;
        int beat;
        frame = int'(out_data[47:40]);
        beat = int'(out_data[39:31]);
        for (int q = 0; q < 4; q++) begin
          check(out_data[48*q +: 48] == result(frame, beat, q), "word holds one beat of one frame in all quadrants");
        end
        if (out_count == 0) begin
          check(frame > last_frame, "frames leave in order");
          frames_skipped += frame - last_frame - 1;
          for (int f = last_frame + 1; f < frame; f++) begin
            words_dropped_expected += BEATS;
          end
          out_frame = frame;
        end
        check(frame == out_frame && beat == out_count, "beats leave in order, from beat 0");
        out_count++;
        words_out++;
        if (first_out_cycle < 0) begin
          first_out_cycle = cycle;
        end
        last_out_cycle = cycle;
        if (out_last) begin
          if (out_count == BEATS) begin
            check(out_bad == frame_bad[frame], "a whole frame ends with its dwell's bad flag");
            frames_whole++;
          end else begin
            check(out_bad, "a cut frame ends with out_bad");
            frames_cut++;
            words_dropped_expected += BEATS - out_count;
          end
          last_frame = frame;
          out_count = 0;
        end else begin
          check(!out_bad, "out_bad is low without out_last");
        end
      end
    end
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      for (int q = 0; q < 4; q++) begin
        next_beat[f][q] = 0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle > frame_start[FRAMES - 1] + PERIOD + 3000);
    @(negedge clk);

    for (int f = last_frame + 1; f < FRAMES; f++) begin
      frames_skipped++;
      words_dropped_expected += BEATS;
    end
    $display("%s: %0d whole, %0d cut, %0d dropped frames; %0d words out", test_name, frames_whole, frames_cut,
             frames_skipped, words_out);
    check(frames_whole + frames_cut + frames_skipped == FRAMES, "every frame is delivered, cut or dropped");
    check(cut_events == frames_cut, "one cut event per cut frame");
    check(drop_frame_events == frames_skipped, "one drop event per frame dropped whole");
    check(drop_word_events == words_dropped_expected, "every missing word is counted as dropped");
    check(overflows == 0, "out_align never overflows");
    if (test_name == "steady") begin
      check(frames_whole == FRAMES, "with out_ready high every frame leaves whole");
      check(last_out_cycle - first_out_cycle < FRAMES * (PERIOD + 40), "output keeps up with the input");
    end
    if (test_name == "stall") begin
      check(frames_cut == 1 && frames_skipped == 0, "a 700-cycle stall at dwell 1 cuts exactly one frame");
    end
    if (test_name == "long_stall") begin
      check(frames_skipped > 0, "a long stall drops whole frames");
    end
    if (test_name == "random") begin
      check(frames_whole > 0, "with 50% out_ready some frames leave whole");
    end

    $display("out_buffer_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
