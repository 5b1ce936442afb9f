// Unit testbench of frame_seq: frame rules, fills, drops and dwell flags
module frame_seq_tb;

  logic       pix_clk = 1'b0;
  logic       pix_rst_n = 1'b0;
  logic [3:0] rx_valid = 4'd0;
  logic       frame_sync = 1'b0;
  logic [7:0] dwell_shadow = 8'd0;
  logic       commit_req = 1'b0;

  logic [3:0] q_valid;
  logic [3:0] q_fill;
  logic       q_frame_sync;
  logic       q_frame_first;
  logic       q_frame_last;
  logic       q_frame_hold;
  logic       q_frame_commit;
  logic       commit_pending;
  logic [3:0] frame_broken;
  logic       dwell_bad;
  logic       ev_excess;
  logic       ev_lag_fill;
  logic       ev_early_sync;
  logic       ev_short_gap;
  logic       ev_dropped;
  logic       ev_broken;
  logic       ev_frame;

  frame_seq dut (.*);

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

  // monitor
  int        cycle = 0;
  logic [3:0] rx_before = 4'd0;
  int        frames_out = 0;
  int        beat_count [4];
  int        fill_count [4];
  int        fill_first [4];
  int        fill_last [4];
  int        last_beat_cycle = -1000;
  int        excess_events = 0;
  int        lag_events = 0;
  int        early_events = 0;
  int        short_events = 0;
  int        drop_events = 0;
  int        broken_events = 0;
  int        frame_events = 0;
  logic [4:0] flags [$];

  always @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      frames_out = 0;
      last_beat_cycle = -1000;
      flags.delete();
      for (int n = 0; n < 4; n++) begin
        beat_count[n] = 0;
        fill_count[n] = 0;
      end
    end else begin
      if (q_frame_sync) begin
        if (frames_out > 0) begin
          for (int n = 0; n < 4; n++) begin
            check(beat_count[n] == 512, $sformatf("stream %0d had %0d beats in its frame", n, beat_count[n]));
          end
        end
        // the partition's port rule, whatever the streams did
        assert (cycle - last_beat_cycle >= 40)
          else check(1'b0, $sformatf("in_frame_sync %0d cycles after the last beat at the partition ports",
                                     cycle - last_beat_cycle));
        frames_out++;
        flags.push_back({q_frame_first, q_frame_last, q_frame_hold, q_frame_commit, 1'b1});
        for (int n = 0; n < 4; n++) begin
          beat_count[n] = 0;
          fill_count[n] = 0;
          fill_first[n] = -1;
          fill_last[n] = -1;
        end
      end else begin
        check(!(q_frame_first | q_frame_last | q_frame_hold | q_frame_commit), "frame flag without frame sync");
      end

      for (int n = 0; n < 4; n++) begin
        if (q_valid[n]) begin
          check(frames_out > 0, "beat before the first frame");
          check(q_fill[n] | rx_before[n], $sformatf("stream %0d forwarded a beat it did not receive", n));
          if (q_fill[n]) begin
            if (fill_first[n] < 0) begin
              fill_first[n] = beat_count[n];
            end
            fill_last[n] = beat_count[n];
            fill_count[n]++;
          end
          beat_count[n]++;
          last_beat_cycle = cycle;
        end else begin
          check(!q_fill[n], "fill without valid");
        end
      end

      excess_events += int'(ev_excess);
      lag_events += int'(ev_lag_fill);
      early_events += int'(ev_early_sync);
      short_events += int'(ev_short_gap);
      drop_events += int'(ev_dropped);
      broken_events += int'(ev_broken);
      frame_events += int'(ev_frame);
    end
    rx_before = rx_valid;
    cycle++;
  end

  // stimulus
  int gap_before [1024];

  function automatic int pause_for(input int k, input int stall_at, input int stall_len);
    pause_for = (k < 1024) ? gap_before[k] : 0;
    if (k == stall_at) begin
      pause_for += stall_len;
    end
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Gaps are shared by beat index, so every stream keeps exactly its own skew.
  task automatic plan_gaps(input int percent);
    for (int k = 0; k < 1024; k++) begin
      gap_before[k] = (int'(random_next() % 100) < percent) ? int'(random_next() % 3) + 1 : 0;
    end
  endtask

  int stim_cycle = 0;
  int stim_last_beat = 0;

  task automatic next_cycle();
    @(negedge pix_clk);
    stim_cycle++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      rx_valid = 4'd0;
      frame_sync = 1'b0;
      commit_req = 1'b0;
    end
  endtask

  task automatic pulse_sync();
    next_cycle();
    rx_valid = 4'd0;
    frame_sync = 1'b1;
    commit_req = 1'b0;
  endtask

  // frame_sync a given number of cycles after the last beat driven
  task automatic sync_after(input int distance);
    idle(stim_last_beat + distance - 1 - stim_cycle);
    pulse_sync();
  endtask

  bit sync_on_last_beat = 1'b0;

  task automatic drive(input int beats [4], input int skew [4], input int stall_at [4], input int stall_len [4]);
    int sent [4];
    int wait_left [4];
    bit done;
    for (int n = 0; n < 4; n++) begin
      sent[n] = 0;
      wait_left[n] = skew[n] + pause_for(0, stall_at[n], stall_len[n]);
    end
    done = 1'b1;
    for (int n = 0; n < 4; n++) begin
      done &= sent[n] >= beats[n];
    end
    while (!done) begin
      next_cycle();
      frame_sync = 1'b0;
      commit_req = 1'b0;
      done = 1'b1;
      for (int n = 0; n < 4; n++) begin
        rx_valid[n] = 1'b0;
        if (sent[n] < beats[n]) begin
          if (wait_left[n] > 0) begin
            wait_left[n]--;
          end else begin
            rx_valid[n] = 1'b1;
            sent[n]++;
            stim_last_beat = stim_cycle;
            wait_left[n] = pause_for(sent[n], stall_at[n], stall_len[n]);
          end
        end
        done &= sent[n] >= beats[n];
      end
      frame_sync = done & sync_on_last_beat;
    end
  endtask

  int all512 [4] = '{512, 512, 512, 512};
  int no_skew [4] = '{0, 0, 0, 0};
  int wide_skew [4] = '{3, 0, 8, 5};
  int no_stall [4] = '{-1, -1, -1, -1};
  int zero_len [4] = '{0, 0, 0, 0};

  task automatic clean_frame(input int percent);
    plan_gaps(percent);
    drive(all512, wide_skew, no_stall, zero_len);
    plan_gaps(0);
  endtask

  task automatic expect_flags(input bit first, input bit last, input bit hold, input bit commit, input string what);
    logic [4:0] seen;
    check(flags.size() > 0, {what, ": no frame was accepted"});
    if (flags.size() > 0) begin
      seen = flags.pop_front();
      check(seen == {first, last, hold, commit, 1'b1}, $sformatf("%s: flags first/last/hold/commit %b", what, seen[4:1]));
    end
  endtask

  task automatic expect_no_frame(input string what);
    check(flags.size() == 0, {what, ": a frame was accepted"});
    flags.delete();
  endtask

  // Events are counted from here, so each case checks only its own.
  task automatic clear_counts();
    excess_events = 0;
    lag_events = 0;
    early_events = 0;
    short_events = 0;
    drop_events = 0;
    broken_events = 0;
    frame_events = 0;
  endtask

  int beats [4];
  int skew [4];
  int stall_at [4];
  int stall_len [4];

  // beats and broken frames at the quadrants while a dropped frame runs
  bit watch_drop = 1'b0;
  int drop_beats = 0;
  int drop_broken = 0;

  always @(posedge pix_clk) begin
    if (watch_drop) begin
      drop_beats += $countones(q_valid);
      drop_broken += int'(ev_broken);
    end
  end

  int trailing_skew [4] = '{0, 0, 0, 15};

  // A dropped frame of 512 beats a stream with stream 3 15 cycles behind. Stream 3 is more than 9
  // cycles behind for 6 cycles, and each of those zero beats raises ev_lag_fill as in an accepted frame.
  task automatic dropped_frame_behind(input string what);
    logic [3:0] broken_before = frame_broken;
    logic       dwell_before = dwell_bad;

    clear_counts();
    drop_beats = 0;
    drop_broken = 0;
    watch_drop = 1'b1;
    drive(all512, trailing_skew, no_stall, zero_len);
    idle(4);
    watch_drop = 1'b0;
    check(lag_events == 6, $sformatf("%s: %0d lag fill events, expected 6", what, lag_events));
    check(excess_events == 6, $sformatf("%s: %0d excess events, expected 6", what, excess_events));
    check(drop_beats == 0 && drop_broken == 0,
          $sformatf("%s: %0d beats and %0d broken frames at the quadrants", what, drop_beats, drop_broken));
    check(frame_broken == broken_before && dwell_bad == dwell_before, {what, ": frame_broken or dwell_bad changed"});
    check(early_events == 0 && short_events == 0 && drop_events == 0 && frame_events == 0 && broken_events == 0,
          {what, ": frame events without a frame_sync"});
  endtask

  initial begin
    plan_gaps(0);
    idle(4);
    pix_rst_n = 1'b1;

    // stray beats, then the first frame without a gap rule
    beats = '{20, 0, 0, 7};
    drive(beats, no_skew, no_stall, zero_len);
    sync_after(3);
    clear_counts();
    clean_frame(20);
    idle(4);
    expect_flags(1, 1, 0, 0, "first frame");
    check(frame_events == 1 && short_events == 0 && drop_events == 0, "first frame events");
    check(frame_broken == 4'd0 && !dwell_bad, "first frame clean");

    // gaps of 64, 63, 40 and 39 cycles
    sync_after(64);
    clean_frame(10);
    idle(4);
    expect_flags(1, 1, 0, 0, "gap 64");
    check(!dwell_bad && short_events == 0, "gap 64 clean");

    sync_after(63);
    clean_frame(10);
    idle(4);
    expect_flags(1, 1, 1, 0, "gap 63");
    check(dwell_bad && short_events == 1, "gap 63 marks the dwell bad");

    sync_after(40);
    clean_frame(10);
    idle(4);
    expect_flags(1, 1, 1, 0, "gap 40");
    check(short_events == 2 && drop_events == 0, "gap 40 events");

    clear_counts();
    sync_after(39);
    clean_frame(10);
    idle(4);
    expect_no_frame("gap 39");
    check(drop_events == 1 && short_events == 1 && excess_events == 0, "gap 39 drops the frame");
    sync_after(45);
    clean_frame(10);
    idle(4);
    expect_flags(1, 1, 1, 0, "gap measured from the dropped frame");
    check(dwell_bad && short_events == 2, "gap measured from the dropped frame");

    // stream 2 stalls for 20 cycles at beat 100
    clear_counts();
    sync_after(64);
    stall_at = '{-1, -1, 100, -1};
    stall_len = '{0, 0, 20, 0};
    drive(all512, no_skew, stall_at, stall_len);
    idle(4);
    expect_flags(1, 1, 0, 0, "lagging stream");
    check(fill_count[2] == 11 && fill_first[2] == 100 && fill_last[2] == 110,
          $sformatf("lag fills %0d from beat %0d to %0d", fill_count[2], fill_first[2], fill_last[2]));
    check(fill_count[0] == 0 && fill_count[1] == 0 && fill_count[3] == 0, "fills only on the lagging stream");
    check(excess_events == 11 && lag_events == 11, $sformatf("lag events %0d, excess events %0d", lag_events, excess_events));
    check(frame_broken == 4'b0100 && broken_events == 1 && dwell_bad, "lagging stream breaks its frame");

    // stream 1 leads with 513 beats
    clear_counts();
    sync_after(64);
    beats = '{512, 513, 512, 512};
    skew = '{4, 0, 4, 4};
    drive(beats, skew, no_stall, zero_len);
    idle(4);
    expect_flags(1, 1, 0, 0, "excess beat");
    check(excess_events == 1 && frame_broken == 4'b0010 && broken_events == 1, "excess beat breaks stream 1");

    // stream 1 trails with 513 beats, so its last beat finds no frame open
    clear_counts();
    sync_after(64);
    skew = '{0, 4, 0, 0};
    drive(beats, skew, no_stall, zero_len);
    idle(4);
    expect_flags(1, 1, 0, 0, "late excess beat");
    check(excess_events == 1 && frame_broken == 4'd0 && broken_events == 0, "late excess beat breaks nothing");

    // frame sync in the cycle of the last beat
    clear_counts();
    sync_after(64);
    sync_on_last_beat = 1'b1;
    drive(all512, no_skew, no_stall, zero_len);
    sync_on_last_beat = 1'b0;
    drive(all512, no_skew, no_stall, zero_len);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame ending with a sync");
    expect_no_frame("sync with the last beat");
    check(drop_events == 1 && short_events == 1 && early_events == 0, "sync with the last beat is a short gap");

    // early frame sync after 300 beats, then the dropped frame
    clear_counts();
    sync_after(64);
    beats = '{300, 300, 300, 300};
    drive(beats, no_skew, no_stall, zero_len);
    pulse_sync();
    drive(all512, no_skew, no_stall, zero_len);
    idle(2);
    expect_flags(1, 1, 0, 0, "cut frame");
    check(fill_count[0] == 212 && fill_first[0] == 300 && fill_count[3] == 212, "cut frame completed with zero beats");
    check(early_events == 1 && drop_events == 1 && excess_events == 0, "early sync events");
    check(frame_broken == 4'b1111 && broken_events == 1, "early sync breaks every stream");
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame after early sync");
    check(frame_events == 2 && frame_broken == 4'd0, "frame after early sync is clean");

    // frame sync while the fill runs
    clear_counts();
    sync_after(64);
    beats = '{100, 100, 100, 100};
    drive(beats, no_skew, no_stall, zero_len);
    pulse_sync();
    beats = '{50, 50, 50, 50};
    drive(beats, no_skew, no_stall, zero_len);
    pulse_sync();
    drive(all512, no_skew, no_stall, zero_len);
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame cut at beat 100");
    expect_flags(1, 1, 0, 0, "frame after two drops");
    check(early_events == 2 && drop_events == 2 && frame_events == 2, "sync during the fill is dropped");

    // a dropped frame with a dead stream still ends
    clear_counts();
    sync_after(30);
    beats = '{512, 512, 512, 0};
    drive(beats, no_skew, no_stall, zero_len);
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame after a dead stream");
    check(drop_events == 1 && early_events == 0 && frame_events == 1, "dropped frame with a dead stream ends");

    // frame_sync high for two cycles, then a whole frame, then frame_sync 40 cycles after its last
    // beat. The first frame is completed with zero beats while the dropped one takes the real beats,
    // and both must end in the same cycle for the partitions to see the 40 cycles.
    clear_counts();
    sync_after(64);
    pulse_sync();
    drive(all512, no_skew, no_stall, zero_len);
    idle(8);
    check(fill_count[0] == 512 && fill_count[1] == 512 && fill_count[2] == 512 && fill_count[3] == 512,
          $sformatf("frame of a two-cycle frame_sync completed with %0d zero beats", fill_count[0]));
    sync_after(40);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame opened by a two-cycle frame_sync");
    expect_flags(1, 1, 1, 0, "frame 40 cycles after a dropped frame");
    check(early_events == 1 && drop_events == 1 && short_events == 1 && frame_events == 2,
          $sformatf("two-cycle frame_sync events: %0d early, %0d dropped, %0d short, %0d accepted", early_events,
                    drop_events, short_events, frame_events));

    // commit of a three-frame dwell, with a dropped and a held frame inside
    clear_counts();
    dwell_shadow = 8'd2;
    next_cycle();
    commit_req = 1'b1;
    next_cycle();
    commit_req = 1'b0;
    check(commit_pending, "commit pending");
    sync_after(64);
    clean_frame(0);
    check(!commit_pending, "commit taken");
    sync_after(20);
    clean_frame(0);
    sync_after(64);
    clean_frame(0);
    sync_after(50);
    clean_frame(0);
    idle(4);
    expect_flags(1, 0, 0, 1, "dwell frame 0");
    expect_flags(0, 0, 0, 0, "dwell frame 1");
    expect_flags(0, 1, 1, 0, "dwell frame 2");
    check(dwell_bad && drop_events == 1, "held frame marks the dwell bad");

    sync_after(64);
    clean_frame(0);
    sync_after(64);
    clean_frame(0);
    dwell_shadow = 8'd0;
    next_cycle();
    commit_req = 1'b1;
    next_cycle();
    commit_req = 1'b0;
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 0, 0, 0, "second dwell frame 0");
    expect_flags(0, 0, 0, 0, "second dwell frame 1");
    expect_flags(0, 1, 0, 0, "second dwell frame 2");
    check(!dwell_bad, "second dwell clean");
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 1, "commit back to one frame");

    // reset in mid-frame
    clear_counts();
    sync_after(64);
    beats = '{200, 200, 200, 200};
    drive(beats, no_skew, no_stall, zero_len);
    pix_rst_n = 1'b0;
    idle(3);
    pix_rst_n = 1'b1;
    check(q_valid == 4'd0 && !commit_pending && !dwell_bad, "outputs cleared by reset");
    pulse_sync();
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "first frame after reset");

    // a stream 15 cycles behind in the frame dropped by an early frame_sync
    clear_counts();
    sync_after(64);
    beats = '{100, 100, 100, 100};
    drive(beats, no_skew, no_stall, zero_len);
    sync_after(3);
    idle(599);
    check(fill_count[0] == 412 && fill_count[3] == 412, "frame of 100 beats completed with zero beats");
    check(early_events == 1 && drop_events == 1 && lag_events == 0 && excess_events == 0,
          "early sync ahead of a lagging dropped frame");
    dropped_frame_behind("dropped frame after an early sync");
    expect_flags(1, 1, 0, 0, "frame of 100 beats");
    expect_no_frame("lagging frame after an early sync");

    // a stream 15 cycles behind in the frame dropped for a short gap
    clear_counts();
    sync_after(64);
    clean_frame(0);
    idle(4);
    check(!dwell_bad && frame_broken == 4'd0, "whole frame ahead of a short gap is clean");
    sync_after(30);
    idle(2);
    check(short_events == 1 && drop_events == 1 && early_events == 0, "short gap ahead of a lagging dropped frame");
    dropped_frame_behind("dropped frame after a short gap");
    expect_flags(1, 1, 0, 0, "whole frame ahead of a short gap");
    expect_no_frame("lagging frame after a short gap");
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame after a lagging dropped frame");
    check(!dwell_bad && frame_broken == 4'd0, "frame after a lagging dropped frame is clean");

    // Early frame_sync with stream 0 full and the others 7 beats short. Stream 0 beats on through
    // the fill into the dropped frame, which ends with a 513th beat on it, so only the short
    // streams may be broken.
    clear_counts();
    sync_after(64);
    beats = '{512, 505, 505, 505};
    drive(beats, no_skew, no_stall, zero_len);
    pulse_sync();
    beats = '{513, 512, 512, 512};
    skew = '{0, 4, 4, 4};
    drive(beats, skew, no_stall, zero_len);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame cut with one full stream");
    expect_no_frame("frame after a cut with one full stream");
    check(fill_count[0] == 0 && fill_count[1] == 7 && fill_first[1] == 505 && fill_count[3] == 7,
          $sformatf("cut frame fills %0d, %0d, %0d, %0d", fill_count[0], fill_count[1], fill_count[2], fill_count[3]));
    check(early_events == 1 && drop_events == 1 && lag_events == 0 && excess_events == 1,
          $sformatf("one full stream events: %0d early, %0d dropped, %0d lag, %0d excess", early_events, drop_events,
                    lag_events, excess_events));
    check(frame_broken == 4'b1110 && broken_events == 1 && dwell_bad,
          $sformatf("early sync breaks only the short streams, frame_broken %b", frame_broken));
    sync_after(64);
    clean_frame(0);
    idle(4);
    expect_flags(1, 1, 0, 0, "frame after a cut with one full stream");
    check(!dwell_bad && frame_broken == 4'd0 && broken_events == 1, "frame after a cut with one full stream is clean");

    idle(2);
    if (errors == 0) begin
      $display("frame_seq_tb: %0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("frame_seq_tb: %0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
