// Pixel streams and frame_sync of the testbench, one frame plan at a time
module stream_driver (
  input  logic        pix_clk,
  output logic        frame_sync,
  output logic [3:0]  valid,
  output logic [57:0] data [4]
);
  import beatrice_model_pkg::*;
  import beatrice_tb_pkg::*;

  localparam int FOREVER = 32'h7FFF_FFFF;

  frame_image image;

  // Edges of pix_clk so far. A value driven after edge e is sampled at edge e + 1.
  int edge_count = 0;

  int  sync_at = -1;
  real sync_time = 0.0;
  int  beat_at [4][514];
  int  scheduled [4];
  int  next_beat [4];
  int  abort_at = 0;
  int  stuck_from [4];
  int  stuck_until [4];
  int  last_beat = 0;
  bit  started = 1'b0;
  int  sync_held_from = FOREVER;
  int  sync_held_until = FOREVER;

  random_source junk = new(77);

  initial begin
    frame_sync = 1'b0;
    valid      = '0;
    for (int q = 0; q < 4; q++) begin
      data[q]        = '0;
      scheduled[q]   = 0;
      next_beat[q]   = 0;
      stuck_from[q]  = FOREVER;
      stuck_until[q] = FOREVER;
    end
  end

  function automatic logic [57:0] junk_beat();
    return {junk.next(), junk.next()};
  endfunction

  always @(posedge pix_clk) begin
    int at;
    edge_count = edge_count + 1;
    at = edge_count + 1;

    frame_sync <= (at == sync_at) || (at >= sync_held_from && at < sync_held_until);
    if (at == sync_at)
      sync_time = $realtime;

    for (int q = 0; q < 4; q++) begin
      if (next_beat[q] < scheduled[q] && beat_at[q][next_beat[q]] == at && (abort_at == 0 || at < abort_at)) begin
        valid[q] <= 1'b1;
        data[q]  <= (next_beat[q] < 512) ? rx_data(image.counts, image.charges, q, next_beat[q]) : junk_beat();
        next_beat[q] = next_beat[q] + 1;
        last_beat    = at;
      end else if (at >= stuck_from[q] && at < stuck_until[q]) begin
        valid[q] <= 1'b1;
        data[q]  <= junk_beat();
      end else begin
        valid[q] <= 1'b0;
        data[q]  <= junk_beat();
      end
    end
  end

  // Beats stop from the given edge on, for a reset in mid-frame
  task automatic abort(input int at);
    abort_at = at;
  endtask

  // frame_sync high in every cycle from the given edge on, as a stuck receiver would drive it
  task automatic hold_sync(input int from, input int cycles);
    sync_held_from  = from;
    sync_held_until = from + cycles;
  endtask

  function automatic bit stuck(input int q);
    return stuck_from[q] != FOREVER && stuck_until[q] == FOREVER;
  endfunction

  function automatic int next_sync(input int gap);
    int sync;
    sync = last_beat + gap;
    if (!started || sync < edge_count + 3)
      sync = edge_count + 3;
    return sync;
  endfunction

  // Sends one frame and returns once its last beat has been sampled
  task automatic send_frame(input frame_plan_t plan, input frame_image frame, output frame_events_t events);
    int sync;
    int last;
    int at;

    sync = next_sync(plan.gap);
    events.gap = started ? sync - last_beat : FOREVER;
    started    = 1'b1;
    image      = frame;
    abort_at   = 0;

    last = sync;
    for (int q = 0; q < 4; q++) begin
      at = sync + 1 + plan.skew[q];
      scheduled[q] = 0;
      for (int b = 0; b < plan.beats[q]; b++) begin
        if (b == plan.hole_beat)
          at += plan.hole_length;
        if (plan.stop_at > 0 && at >= sync + plan.stop_at)
          break;
        beat_at[q][b] = at;
        scheduled[q]++;
        at++;
      end
      next_beat[q] = 0;
      if (scheduled[q] > 0 && beat_at[q][scheduled[q] - 1] > last)
        last = beat_at[q][scheduled[q] - 1];

      // A stuck stream keeps valid high through the gaps and frame_sync cycles after it, and
      // lets go just before the frame_sync of the first frame planned without it.
      if (plan.stuck[q] && !stuck(q)) begin
        stuck_from[q]  = sync + 1;
        stuck_until[q] = FOREVER;
      end else if (!plan.stuck[q] && stuck(q)) begin
        stuck_until[q] = sync;
      end
    end
    sync_at = sync;

    while (edge_count < last + 1 && !(abort_at != 0 && edge_count >= abort_at))
      @(posedge pix_clk);

    events.aborted   = abort_at != 0 && abort_at <= last;
    events.sync_time = sync_time;
    for (int q = 0; q < 4; q++)
      events.sent[q] = next_beat[q];
  endtask

endmodule
