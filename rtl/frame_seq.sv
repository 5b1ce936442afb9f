// Frame sequencer of the four pixel streams. We count the beats of each stream and repair every
// frame to exactly 512 beats a quadrant, inserting zero beats for lagging or cut streams and taking
// out excess beats and dropped frames. Decisions are made on the stage-1 valid bits and registered
// once, so the outputs line up with the data of stage 2. A dropped frame has its own beat counters,
// which forward nothing but tell us when that frame has ended.
module frame_seq (
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic [3:0] rx_valid,
  input  logic       frame_sync,
  output logic [3:0] q_valid,
  output logic [3:0] q_fill,
  output logic       q_frame_sync,
  output logic       q_frame_first,
  output logic       q_frame_last,
  output logic       q_frame_hold,
  output logic       q_frame_commit,
  input  logic [7:0] dwell_shadow,
  input  logic       commit_req,
  output logic       commit_pending,
  output logic [3:0] frame_broken,
  output logic       dwell_bad,
  output logic       ev_excess,
  output logic       ev_lag_fill,
  output logic       ev_early_sync,
  output logic       ev_short_gap,
  output logic       ev_dropped,
  output logic       ev_broken,
  output logic       ev_frame
);

  localparam int LAG_STAGES = 8;
  localparam logic [6:0] GAP_HOLD = 7'd40;

  logic [3:0][9:0] frame_count;
  logic [3:0][9:0] drop_count;
  logic            drop_track;
  logic            filling;
  logic [LAG_STAGES-1:0][9:0] lead_history;
  logic [3:0]      broken_run;
  logic            frame_hold;
  logic            frame_last;
  logic            dwell_bad_run;
  logic [6:0]      gap;
  logic [7:0]      dwell_count;
  logic [7:0]      dwell_position;

  logic [3:0]      frame_full;
  logic [3:0]      frame_almost;
  logic [3:0]      drop_full;
  logic [3:0]      drop_almost;
  logic [3:0][9:0] track_count;
  logic [9:0]      lead_low;
  logic [9:0]      lead_high;
  logic [9:0]      lead_now;
  logic [3:0]      behind;
  logic [3:0]      take;
  logic [3:0]      lag_fill;
  logic [3:0]      sync_fill;
  logic [3:0]      forward;
  logic [3:0]      drop_take;
  logic [3:0]      drop_lag;
  logic [3:0]      drop_step;
  logic [3:0]      excess;
  logic [3:0]      frame_full_next;
  logic [3:0]      drop_full_next;
  logic            frame_open;
  logic            complete;
  logic            any_beat;
  logic [6:0]      distance;
  logic            early;
  logic            near;
  logic            accept;
  logic            drop;
  logic            short_gap;
  logic [3:0]      new_broken;
  logic [3:0]      broken_all;
  logic            frame_bad;
  logic            commit_take;
  logic [7:0]      dwell_limit;
  logic            dwell_first;
  logic            dwell_end;

  // stream state
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      frame_full[n] = frame_count[n][9];
      frame_almost[n] = &frame_count[n][8:0];
      drop_full[n] = drop_count[n][9];
      drop_almost[n] = &drop_count[n][8:0];
      track_count[n] = drop_track ? drop_count[n] : frame_count[n];
    end
  end

  // leading count
  always_comb begin
    lead_low = (track_count[1] > track_count[0]) ? track_count[1] : track_count[0];
    lead_high = (track_count[3] > track_count[2]) ? track_count[3] : track_count[2];
    lead_now = (lead_high > lead_low) ? lead_high : lead_low;
  end

  // The history holds the leading count of the registers, which trail the beats by one cycle, so
  // its last stage is the leading count of 9 cycles earlier.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      behind[n] = track_count[n] < lead_history[LAG_STAGES-1];
    end
  end

  // beats of this cycle
  always_comb begin
    frame_open = ~&frame_full;
    for (int n = 0; n < 4; n++) begin
      take[n] = rx_valid[n] & ~filling & ~frame_full[n];
      lag_fill[n] = ~rx_valid[n] & ~drop_track & behind[n];
      sync_fill[n] = filling & ~frame_full[n];
      forward[n] = take[n] | lag_fill[n] | sync_fill[n];
      drop_take[n] = rx_valid[n] & drop_track & ~drop_full[n];
      // a dropped frame's zero beats for a lagging stream, which reach no quadrant
      drop_lag[n] = ~rx_valid[n] & drop_track & behind[n];
      drop_step[n] = drop_take[n] | drop_lag[n];
      excess[n] = rx_valid[n] & ~take[n] & ~drop_take[n];
      frame_full_next[n] = frame_full[n] | (frame_almost[n] & forward[n]);
      drop_full_next[n] = drop_full[n] | (drop_almost[n] & drop_step[n]);
    end
    complete = frame_open & &frame_full_next;
  end

  // Frame sync rules. A dropped frame's own fills reach no quadrant, so they leave the gap alone.
  always_comb begin
    any_beat = |forward | |drop_take;
    distance = any_beat ? 7'd0 : gap;
    near = ~distance[6];
    early = frame_sync & ~(&frame_full_next & &drop_full_next);
    accept = frame_sync & ~early & (distance >= GAP_HOLD);
    drop = frame_sync & ~accept;
    short_gap = frame_sync & ~early & near;
  end

  // broken streams
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      new_broken[n] = lag_fill[n] | (excess[n] & frame_open & ~filling) | (early & ~frame_full_next[n]);
    end
    broken_all = broken_run | new_broken;
    frame_bad = |broken_all | frame_hold;
  end

  // dwell position
  always_comb begin
    dwell_first = dwell_position == 8'd0;
    commit_take = commit_pending & dwell_first;
    dwell_limit = commit_take ? dwell_shadow : dwell_count;
    dwell_end = dwell_position == dwell_limit;
  end

  // The gap resets to its saturated value, so the first frame after reset is never held or dropped.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      for (int n = 0; n < 4; n++) begin
        frame_count[n] <= 10'd512;
        drop_count[n] <= 10'd512;
      end
      drop_track <= 1'b0;
      filling <= 1'b0;
      gap <= 7'd64;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (accept) begin
          frame_count[n] <= 10'd0;
        end else begin
          frame_count[n] <= frame_count[n] + {9'd0, forward[n]};
        end
        if (drop) begin
          drop_count[n] <= 10'd0;
        end else begin
          drop_count[n] <= drop_count[n] + {9'd0, drop_step[n]};
        end
      end

      if (drop) begin
        drop_track <= 1'b1;
      end else if (accept) begin
        drop_track <= 1'b0;
      end

      filling <= (filling | early) & ~&frame_full_next;

      if (any_beat) begin
        gap <= 7'd1;
      end else if (!gap[6]) begin
        gap <= gap + 7'd1;
      end
    end
  end

  // lead history
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      lead_history <= '0;
    end else if (frame_sync) begin
      lead_history <= '0;
    end else begin
      lead_history <= {lead_history[LAG_STAGES-2:0], lead_now};
    end
  end

  // frame and dwell state
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      broken_run <= 4'd0;
      frame_hold <= 1'b0;
      frame_last <= 1'b0;
      dwell_bad_run <= 1'b0;
      dwell_count <= 8'd0;
      dwell_position <= 8'd0;
      commit_pending <= 1'b0;
      frame_broken <= 4'd0;
      dwell_bad <= 1'b0;
    end else begin
      if (accept) begin
        broken_run <= 4'd0;
        frame_hold <= near;
        frame_last <= dwell_end;
        dwell_count <= dwell_limit;
        dwell_position <= dwell_end ? 8'd0 : dwell_position + 8'd1;
      end else if (frame_open) begin
        broken_run <= broken_all;
      end

      commit_pending <= (commit_pending & ~(accept & commit_take)) | commit_req;

      if (complete) begin
        frame_broken <= broken_all;
        if (frame_last) begin
          dwell_bad <= dwell_bad_run | frame_bad;
          dwell_bad_run <= 1'b0;
        end else begin
          dwell_bad_run <= dwell_bad_run | frame_bad;
        end
      end
    end
  end

  // stage 2 outputs
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      q_valid <= 4'd0;
      q_fill <= 4'd0;
      q_frame_sync <= 1'b0;
      q_frame_first <= 1'b0;
      q_frame_last <= 1'b0;
      q_frame_hold <= 1'b0;
      q_frame_commit <= 1'b0;
    end else begin
      q_valid <= forward;
      q_fill <= lag_fill | sync_fill;
      q_frame_sync <= accept;
      q_frame_first <= accept & dwell_first;
      q_frame_last <= accept & dwell_end;
      q_frame_hold <= accept & near;
      q_frame_commit <= accept & commit_take;
    end
  end

  // event pulses. STATUS.lag_fill counts the zero beats of a dropped frame too.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      ev_excess <= 1'b0;
      ev_lag_fill <= 1'b0;
      ev_early_sync <= 1'b0;
      ev_short_gap <= 1'b0;
      ev_dropped <= 1'b0;
      ev_broken <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      ev_excess <= |excess;
      ev_lag_fill <= |lag_fill | |drop_lag;
      ev_early_sync <= early;
      ev_short_gap <= short_gap;
      ev_dropped <= drop;
      ev_broken <= complete & |broken_all;
      ev_frame <= accept;
    end
  end

endmodule
