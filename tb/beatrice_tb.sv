// Top-level testbench of beatrice, checked against the reference model
module beatrice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import beatrice_model_pkg::*;
  import beatrice_tb_pkg::*;

  // Clocks and resets

  real  pix_period = 7.8125;
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic scan_mode = 1'b0;

  // Both resets fall at 1 ns, so that every asynchronous reset sees an edge
  initial begin
    #1.0;
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 7.8125;
    forever
      #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // 3.3 ns late, so that fab_clk edges wander over the whole pix_clk period
  initial begin
    #3.3;
    forever
      #10.0 fab_clk = ~fab_clk;
  end

  // Design and bench components

  logic         frame_sync;
  logic [3:0]   rx_valid;
  logic [57:0]  rx_data [4];
  logic         out_valid;
  logic         out_ready;
  logic [191:0] out_data;
  logic         out_last;
  logic         out_bad;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [11:0]  scan_out;

  // Bus HREADY and response. Normally the slave is alone on the bus and HREADY is its own
  // HREADYOUT. With shared_bus set, a default slave answers every transfer that does not select
  // ours, as an interconnect with more slaves would, so HREADY can be high while our HREADYOUT is
  // still low after a fabric reset.
  bit   shared_bus = 1'b0;
  logic data_phase_ours = 1'b0;
  logic bus_hresp;

  always @(posedge fab_clk or negedge fab_rst_n)
    if (!fab_rst_n)
      data_phase_ours <= 1'b0;
    else if (ahb_hready)
      data_phase_ours <= ahb_hsel;

  assign ahb_hready = (shared_bus && !data_phase_ours) ? 1'b1 : ahb_hreadyout;
  assign bus_hresp  = (shared_bus && !data_phase_ours) ? 1'b0 : ahb_hresp;

  beatrice dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .rx0_valid     (rx_valid[0]),
    .rx0_data      (rx_data[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_data      (rx_data[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_data      (rx_data[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_data      (rx_data[3]),
    .frame_sync    (frame_sync),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_bad       (out_bad),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  stream_driver driver (
    .pix_clk    (pix_clk),
    .frame_sync (frame_sync),
    .valid      (rx_valid),
    .data       (rx_data)
  );

  output_monitor monitor (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_bad   (out_bad)
  );

  ahb_master master (
    .fab_clk (fab_clk),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hresp   (bus_hresp),
    .hrdata  (ahb_hrdata)
  );

  // Port observers

  // Lengths of the output frames as transferred, from the last clear of the count
  int words_in_frame = 0;
  int frame_lengths [$];

  always @(posedge pix_clk)
    if (pix_rst_n && out_valid && out_ready) begin
      words_in_frame++;
      if (out_last) begin
        frame_lengths.push_back(words_in_frame);
        words_in_frame = 0;
      end
    end

  function automatic void clear_frame_lengths();
    words_in_frame = 0;
    frame_lengths.delete();
  endfunction

  // For each frame of 512 beats on stream 0, whether the stream had an idle cycle between its
  // first and last beat
  int stream_beats = 0;
  bit stream_idle = 1'b0;
  bit stream_gap = 1'b0;
  bit frame_gaps [$];

  always @(posedge pix_clk)
    if (frame_sync) begin
      stream_beats = 0;
      stream_idle  = 1'b0;
      stream_gap   = 1'b0;
    end else if (rx_valid[0] && stream_beats < 512) begin
      stream_gap |= stream_idle;
      stream_beats++;
      if (stream_beats == 512)
        frame_gaps.push_back(stream_gap);
    end else if (stream_beats > 0) begin
      stream_idle = 1'b1;
    end

  int fab_edges = 0;

  always @(posedge fab_clk)
    fab_edges++;

  // Run state

  string        test = "workload";
  int           seed = 1;
  bit           verbose = 1'b0;
  combiner      model;
  random_source rng;

  frame_image image = new;

  // Set in runs that load the sparse maps, with the words that were written
  bit sparse = 1'b0;
  bit map_known [4][2][512];

  int frames_sent = 0;
  int frames_accepted = 0;
  int frames_dropped = 0;
  int frames_broken = 0;
  bit previous_cut = 1'b0;

  admission_t admission = WHOLE;
  int         shortest = 1;
  int         longest = 512;

  // Commits and map writes, by the time the bench saw them done in the pixel domain
  real commit_times [$];

  typedef struct {
    real         done;
    int          q;
    int          lane;
    int          word;
    int          half;
    logic [31:0] value;
  } map_change_t;

  map_change_t map_changes [$];

  shadow_record shadows = new;

  // Register access. Every access goes through one process, so that the bus tasks are
  // expanded once and not at each of the bench's few hundred accesses.

  bus_request bus_queue [$];
  event       bus_queued;
  event       bus_answered;

  // The idle process sleeps on an event rather than waking at every edge
  initial
    forever begin
      bus_request request;
      if (bus_queue.size() == 0)
        @(bus_queued);
      @(negedge fab_clk);
      request = bus_queue.pop_front();
      master.access_at_edge(request.write, request.addr, request.wdata, request.rdata, request.error,
                            request.waits, request.size);
      @(negedge fab_clk);
      request.finish();

      // A read that gets through, or an idle bridge, means that every earlier write is done
      if (!request.write && !request.error && request.addr != ID_ADDR && !(request.addr == BRIDGE_ADDR && request.rdata[0]))
        shadows.stamp($realtime);
      request.done = 1'b1;
      -> bus_answered;
    end

  task automatic request_access(input bus_request request);
    bus_queue.push_back(request);
    -> bus_queued;
    while (!request.done)
      @(bus_answered);
  endtask

  // Raw access: the caller looks at the response
  task automatic bus(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error, output int waits,
                     input logic [2:0] size = 3'd2);
    bus_request request = new;
    request.write = write;
    request.addr  = addr;
    request.wdata = wdata;
    request.size  = size;
    request.raw   = 1'b1;
    request_access(request);
    rdata = request.rdata;
    error = request.error;
    waits = request.waits;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    bus_request request = new;
    request.write = 1'b1;
    request.addr  = addr;
    request.wdata = value;
    request_access(request);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    bus_request request = new;
    request.write = 1'b0;
    request.addr  = addr;
    request_access(request);
    value = request.rdata;
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] expected, input string name);
    bus_request request = new;
    request.write    = 1'b0;
    request.addr     = addr;
    request.check    = 1'b1;
    request.expected = expected;
    request.name     = name;
    request_access(request);
  endtask

  // BRIDGE without its busy bit, which may still be set while the bridge finishes an access
  task automatic check_bridge(input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(BRIDGE_ADDR, value);
    if ((value & 32'h0000_0006) !== expected)
      fail($sformatf("BRIDGE %s reads 0x%08h, expected 0x%08h with busy either way", name, value, expected));
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    for (int poll = 0; poll < 400; poll++) begin
      read_reg(BRIDGE_ADDR, value);
      if (!value[0])
        return;
    end
    fail("the configuration bridge stayed busy for 400 polls");
  endtask

  task automatic wait_pixel_side();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      read_reg(BRIDGE_ADDR, value);
      if (!value[1] && !value[0])
        return;
    end
    fail("BRIDGE.pix_reset stayed set for 100 polls after the pixel reset");
  endtask

  // Settings, mirrored in the model

  task automatic set_weight(input int q, input int segment, input logic [15:0] w0, input logic [15:0] slope);
    write_reg(quadrant_addr(q, segment), {slope, w0});
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (q == BROADCAST || q == quadrant) begin
        shadows.shadow[quadrant].w0[segment]    = w0;
        shadows.shadow[quadrant].slope[segment] = slope;
      end
    shadows.dirty = 1'b1;
  endtask

  task automatic set_window(input int q, input logic [16:0] low, input logic [16:0] high);
    write_reg(quadrant_addr(q, WIN_LO), 32'(low));
    write_reg(quadrant_addr(q, WIN_HI), 32'(high));
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (q == BROADCAST || q == quadrant) begin
        shadows.shadow[quadrant].win_lo = low;
        shadows.shadow[quadrant].win_hi = high;
      end
    shadows.dirty = 1'b1;
  endtask

  task automatic set_shifts(input int q, input logic [1:0] rate_shift, input logic [3:0] tau_shift);
    write_reg(quadrant_addr(q, SHIFTS), {20'd0, tau_shift, 6'd0, rate_shift});
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (q == BROADCAST || q == quadrant) begin
        shadows.shadow[quadrant].rate_shift = rate_shift;
        shadows.shadow[quadrant].tau_shift  = tau_shift;
      end
    shadows.dirty = 1'b1;
  endtask

  task automatic set_dwell(input int frames);
    write_reg(DWELL_ADDR, 32'(frames - 1));
    shadows.dwell = frames - 1;
    shadows.dirty = 1'b1;
  endtask

  // Applies at the first dwell start whose frame_sync comes after the bridge is idle again
  task automatic commit();
    write_reg(COMMIT_ADDR, 32'd1);
    wait_idle();
    commit_times.push_back($realtime);
  endtask

  // CTRL, MIN_PIXELS and MANUAL_GAIN act at the next gain update, so they are written mid-frame
  task automatic set_ctrl(input bit solver_on, input int filter_shift);
    write_reg(CTRL_ADDR, {20'd0, 4'(filter_shift), 7'd0, solver_on});
    wait_idle();
    model.solver_on    = solver_on;
    model.filter_shift = filter_shift;
  endtask

  task automatic set_manual_gain(input int q, input logic [15:0] gain);
    write_reg(16'(MANUAL_GAIN_ADDR + 4 * q), 32'(gain));
    wait_idle();
    model.manual_gain[q] = gain;
  endtask

  task automatic set_min_pixels(input int pixels);
    write_reg(MIN_PIXELS_ADDR, 32'(pixels));
    wait_idle();
    model.min_pixels = pixels;
  endtask

  // Weight table with a slope in every segment, so that the blend depends on the rate
  task automatic program_calibration(input int dwell);
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'(16'h1800 + 16'h0500 * s), (s % 2 == 1) ? 16'h3000 : 16'hD800);
    set_window(BROADCAST, 17'd3000, 17'h1FFFF);
    set_shifts(BROADCAST, 2'd1, 4'd6);
    set_dwell(dwell);
    commit();
  endtask

  // Maps

  // Every word gets its values drawn, so that the random sequence is the same with sparse maps,
  // but only the words written are known
  task automatic load_maps(input int gain_center, input int gain_spread, input int offset_max,
                           input int tau_max, input int mask_one_in, input bit masks = 1'b1);
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    logic [63:0] word_value;
    int          errors;

    for (int q = 0; q < 4; q++)
      for (int lane = 0; lane < 2; lane++)
        for (int word = 0; word < 512; word++) begin
          word_value = map_word(rng.below(mask_one_in) == 0,
                                16'(gain_center + rng.range(-gain_spread, gain_spread)),
                                16'(rng.range(0, offset_max)), 16'(rng.range(0, tau_max)));
          if (!masks)
            word_value[63] = 1'b0;
          model.map[q][lane][word] = word_value;
          map_known[q][lane][word] = !sparse || cross_word(word);
          if (!map_known[q][lane][word])
            continue;
          addrs.push_back(map_addr(q, lane, word, 0));
          values.push_back(word_value[31:0]);
          addrs.push_back(map_addr(q, lane, word, 1));
          values.push_back(word_value[63:32]);
        end
    master.write_pipelined(addrs, values, errors);
    if (errors > 0)
      fail($sformatf("%0d map writes ended with ERROR", errors));
    wait_idle();
  endtask

  function automatic void make_image(input image_kind_t kind, input int frame);
    image.make(kind, frame, rng);
    if (sparse)
      image.keep_band();
  endfunction

  // Frames

  task automatic wait_edge(input int at);
    while (driver.edge_count < at)
      @(posedge pix_clk);
  endtask

  // Sends a frame and works out from the interface rules what the design makes of it
  task automatic send(input frame_plan_t plan, output frame_events_t events);
    bit cut = 1'b0;
    bit any_broken = 1'b0;
    int complete;
    int excess_at;

    driver.send_frame(plan, image, events);
    frames_sent++;

    events.accepted = !previous_cut && events.gap >= 40 && !events.aborted;
    events.hold     = events.accepted && events.gap < 64;
    // A frame stays open until every stream has its 512 beats, so an excess beat breaks it only
    // up to the cycle of the last stream's 512th beat. A stuck stream's excess comes right after
    // its own 512th beat.
    complete = 0;
    for (int q = 0; q < 4; q++)
      if (events.sent[q] >= 512 && driver.beat_at[q][511] > complete)
        complete = driver.beat_at[q][511];
    for (int q = 0; q < 4; q++) begin
      excess_at = driver.FOREVER;
      if (plan.beats[q] > 512)
        excess_at = driver.beat_at[q][512];
      if (plan.stuck[q] && events.sent[q] >= 512 && driver.beat_at[q][511] + 1 < excess_at)
        excess_at = driver.beat_at[q][511] + 1;
      events.broken[q] = events.sent[q] < 512 || excess_at <= complete;
      any_broken |= events.broken[q];
      if (plan.stop_at > 0 && events.sent[q] < 512)
        cut = 1'b1;
    end
    previous_cut = cut;

    if (events.accepted) begin
      frames_accepted++;
      if (any_broken)
        frames_broken++;
    end else if (!events.aborted) begin
      frames_dropped++;
    end

    image.receive(events.sent);
  endtask

  function automatic void apply_map_change(input map_change_t change);
    if (change.half == 0)
      model.map[change.q][change.lane][change.word][31:0] = change.value;
    else
      model.map[change.q][change.lane][change.word][63:32] = change.value;
  endfunction

  task automatic model_frame(input frame_events_t events);
    logic [191:0] words [512];
    bit           bad;

    if (!events.accepted)
      return;

    shadows.apply(model, events.sync_time);
    while (commit_times.size() > 0 && commit_times[0] < events.sync_time) begin
      model.commit_pending = 1'b1;
      void'(commit_times.pop_front());
    end

    // A map write lands in the lane's gap before the frame that it reaches, and the bench sees
    // it done within a few tens of cycles after that gap
    while (map_changes.size() > 0 && map_changes[0].done < events.sync_time + 200.0 * pix_period)
      apply_map_change(map_changes.pop_front());

    if (verbose)
      $display("frame %0d at %0.1f us: gap %0d, hold %0d, broken %b%b%b%b, dwell position %0d of %0d%s",
               frames_sent - 1, events.sync_time / 1000.0, events.gap, events.hold, events.broken[3],
               events.broken[2], events.broken[1], events.broken[0], model.dwell_pos, model.dwell_active + 1,
               model.commit_pending ? ", commit pending" : "");
    if (model.frame(image.counts, image.charges, events.hold, events.broken, words, bad))
      monitor.push(words, bad, admission, shortest, longest);
    if (verbose)
      $display("  window pixels %0d %0d %0d %0d, gains 0x%04h 0x%04h 0x%04h 0x%04h", model.last_sum_pixels[0],
               model.last_sum_pixels[1], model.last_sum_pixels[2], model.last_sum_pixels[3], model.gain_next[0],
               model.gain_next[1], model.gain_next[2], model.gain_next[3]);

    // Dark pixels of unknown words have rate 0, so WIN_LO of 0 would let them into the window sums
    if (sparse && model.solver_on)
      for (int q = 0; q < 4; q++)
        if (model.active[q].win_lo == 0)
          fail($sformatf("frame %0d ran on the sparse maps with the solver on and WIN_LO 0 in quadrant %0d",
                         frames_sent - 1, q));
  endtask

  // Frames are made, sent and modelled by one process, in the order they are queued
  frame_request frame_queue [$];
  event         frame_queued;
  event         frame_finished;

  initial
    forever begin
      frame_request request;
      if (frame_queue.size() == 0)
        @(frame_queued);
      request = frame_queue.pop_front();
      make_image(request.kind, frames_sent);
      request.sync_at = driver.next_sync(request.plan.gap);
      send(request.plan, request.events);
      while (request.hold_model && !request.released)
        @(posedge pix_clk);
      model_frame(request.events);
      request.done = 1'b1;
      -> frame_finished;
    end

  // With hold_model set, the frame is modelled only once the caller sets released
  function automatic frame_request queue_frame(input frame_plan_t plan, input image_kind_t kind,
                                               input bit hold_model = 1'b0);
    frame_request request = new;
    request.plan       = plan;
    request.kind       = kind;
    request.hold_model = hold_model;
    frame_queue.push_back(request);
    -> frame_queued;
    return request;
  endfunction

  task automatic wait_frame(input frame_request request);
    while (!request.done)
      @(frame_finished);
  endtask

  // Waits until the given number of edges after the frame's frame_sync
  task automatic wait_sync(input frame_request request, input int offset);
    while (request.sync_at == 0)
      @(posedge pix_clk);
    wait_edge(request.sync_at + offset);
  endtask

  task automatic run_frames(input int number, input image_kind_t kind, input frame_plan_t plan);
    frame_request request;
    for (int i = 0; i < number; i++)
      request = queue_frame(plan, kind);
    wait_frame(request);
  endtask

  // Waits for every predicted output frame; frames that may be dropped and never came were
  task automatic drain(input int cycles = 4000);
    for (int waited = 0; waited < cycles && !monitor.quiet(); waited++)
      @(posedge pix_clk);
    monitor.settle();
    if (!monitor.quiet())
      fail($sformatf("%0d predicted output frames never came", monitor.expected.size()));
  endtask

  task automatic start();
    model = new;
    shadows.clear();
    repeat (8)
      @(posedge pix_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    wait_pixel_side();
  endtask

  // Counters, gains and sticky bits against the bench's own count and the model
  task automatic check_totals(input logic [31:0] status);
    check_reg(FRAME_COUNT_ADDR, 32'(frames_accepted), "FRAME_COUNT");
    check_reg(BROKEN_COUNT_ADDR, 32'(frames_broken), "BROKEN_COUNT");
    check_reg(DROP_COUNT_ADDR, 32'(frames_dropped), "DROP_COUNT");
    check_reg(OUT_DROP_WORDS_ADDR, 32'd0, "OUT_DROP_WORDS");
    check_reg(OUT_DROP_FRAMES_ADDR, 32'd0, "OUT_DROP_FRAMES");
    check_reg(STATUS_ADDR, status, "STATUS");
    for (int q = 0; q < 4; q++) begin
      check_reg(16'(GAIN_ADDR + 4 * q), 32'(model.gain_next[q]), $sformatf("GAIN %0d", q));
      check_reg(quadrant_addr(q, SAT_COUNT), 32'(model.sat_count[q]), $sformatf("SAT_COUNT of quadrant %0d", q));
      check_reg(quadrant_addr(q, QSTAT), 32'(model.qx_sat[q]), $sformatf("QSTAT of quadrant %0d", q));
      check_reg(quadrant_addr(q, FORCED_COUNT), 32'd0, $sformatf("FORCED_COUNT of quadrant %0d", q));
    end
  endtask

  // Between phases, with no frame running, so that no clear meets an increment
  task automatic clear_counters();
    write_reg(STATUS_ADDR, 32'h0000_00FF);
    write_reg(BROKEN_COUNT_ADDR, 32'd0);
    write_reg(DROP_COUNT_ADDR, 32'd0);
    write_reg(OUT_DROP_WORDS_ADDR, 32'd0);
    write_reg(OUT_DROP_FRAMES_ADDR, 32'd0);
    frames_broken  = 0;
    frames_dropped = 0;
    check_reg(BROKEN_COUNT_ADDR, 32'd0, "BROKEN_COUNT once written");
    check_reg(STATUS_ADDR, 32'd0, "STATUS once cleared");
  endtask

  task automatic finish_phase(input string name, input logic [31:0] status = 32'd0);
    drain();
    check_totals(status);
    clear_counters();
    admission = WHOLE;
    $display("%s done at %0.1f us, %0d frames accepted so far", name, $realtime / 1000.0, frames_accepted);
  endtask

  task automatic start_with_maps(input int gain_center);
    start();
    load_maps(gain_center, 64, 63, 16'h3FFF, 128);
    $display("maps loaded at %0.1f us", $realtime / 1000.0);
  endtask

  // Runs

  task automatic run_workload();
    start_with_maps(16'h0800);
    workload_phase();
  endtask

  // No pixel is masked in this run, so that every pixel of a long dwell saturates its result
  task automatic run_dwell();
    start();
    load_maps(16'h4000, 64, 63, 16'h3FFF, 128, 1'b0);
    $display("maps loaded at %0.1f us", $realtime / 1000.0);
    dwell_phase();
    saturation_phase();
    commit_phase();
    word_zero_phase();
    short_gap_commit_phase();
    limits_phase();
    test_mode_phase();
  endtask

  // The stuck frame_sync needs no map, so it runs while the maps load
  task automatic run_framing();
    sparse = 1'b1;
    start();
    fork
      load_maps(16'h0800, 64, 63, 16'h3FFF, 128);
      stuck_sync_phase();
    join
    $display("maps loaded at %0.1f us", $realtime / 1000.0);
    stuck_sync_checks();
    program_calibration(1);
    broken_phase();
    lead_phase();
    output_reset_phase();
    backpressure_phase();
  endtask

  task automatic run_gains();
    sparse = 1'b1;
    start_with_maps(16'h0800);
    gain_gap_phase();
    centre_phase();
    foreach (frame_gaps[n])
      if (!frame_gaps[n])
        fail($sformatf("frame %0d of the gains run had no gap inside it on stream 0", n));
    if (frame_gaps.size() != frames_sent)
      fail($sformatf("%0d of the %0d frames of the gains run had 512 beats on stream 0", frame_gaps.size(),
                     frames_sent));
  endtask

  task automatic run_bus();
    sparse = 1'b1;
    start();
    register_phase();
    load_maps(16'h0800, 64, 63, 16'h3FFF, 128);
    map_traffic_phase();
    stuck_stream_phase();
    map_readback_phase();
    reset_phase();
    fabric_reset_phase();
    pixel_reset_phase();
    back_to_back_phase();
  endtask

  // Workload: solver on, dwell 4, frames every 576 cycles

  task automatic workload_phase();
    real           first_sync;
    real           steady_end;
    real           frames_per_second;
    frame_request  first;
    frame_request  last;

    program_calibration(4);
    set_ctrl(1'b1, 2);

    for (int i = 0; i < 24; i++) begin
      last = queue_frame(normal_plan(64), CALIBRATED);
      if (i == 0)
        first = last;
    end
    wait_frame(last);

    // Each frame counts one whole period, its 512 beats and its 64 idle cycles
    first_sync = first.events.sync_time;
    steady_end = last.events.sync_time + 576.0 * pix_period;
    frames_per_second = real'(frames_accepted) / ((steady_end - first_sync) * 1.0e-9);
    $display("FIGURE frames_per_second %0d", longint'(frames_per_second));
    $display("FIGURE steady_start_ns %0d", longint'(first_sync));
    $display("FIGURE steady_end_ns %0d", longint'(steady_end));
    if (frames_per_second < 222000.0)
      fail($sformatf("%0.0f frames per second, below 222,000", frames_per_second));
    finish_phase("workload");
  endtask

  // Dwell 1, 256 and 4 (review L4), with every charge near 60,000 at cross gain 1.10 (review O1)

  task automatic dwell_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;

    // Shadow only: a dwell of 256 with weight 0, so that v is the cross-gained charge
    set_dwell(256);
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'h0000, 16'h0000);
    wait_idle();

    run_frames(1, CALIBRATED, plan);
    request = queue_frame(plan, CALIBRATED, 1'b1);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        for (int q = 0; q < 4; q++)
          set_manual_gain(q, 16'h4666);
        commit();
        request.released = 1'b1;
      end
    join

    // DWELL written to 4 at frame 10 of the 256 must wait for the next dwell start
    for (int i = 0; i < 256; i++) begin
      request = queue_frame(plan, SATURATING);
      fork
        wait_frame(request);
        if (i == 10) begin
          wait_sync(request, 60);
          set_dwell(4);
          for (int s = 0; s < 16; s++)
            set_weight(BROADCAST, s, 16'h4000, 16'h0000);
          commit();
          check_reg(COMMIT_ADDR, 32'd1, "COMMIT while the dwell of 256 runs");
        end else if (i == 255) begin
          wait_sync(request, 60);
          check_reg(COMMIT_ADDR, 32'd1, "COMMIT in the last frame of the dwell of 256");
        end
      join
    end

    run_frames(4, SATURATING, plan);
    drain();
    check_reg(COMMIT_ADDR, 32'd0, "COMMIT after the dwell start");
    check_reg(DWELL_ADDR, 32'd3, "DWELL");
    $display("SAT_COUNT after the dwell of 256: %0d %0d %0d %0d", model.sat_count[0], model.sat_count[1],
             model.sat_count[2], model.sat_count[3]);
    finish_phase("dwell");
  endtask

  // SAT_COUNT past 4096. A result saturates only once its dwell sum reaches 2^30, so a saturating
  // dwell needs at least 65 frames and adds at most 1024 to a quadrant's count. The dwell of 256 gave
  // the first 1024. With weight 0 and a cross gain of 0xFFFF, v is q_x, at least 16.3 million for
  // charges from 64,000. A dwell has 67 frames, because the very first still has the gain of 1.1.

  task automatic saturation_phase();
    set_dwell(67);
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'h0000, 16'h0000);
    commit();
    for (int q = 0; q < 4; q++)
      set_manual_gain(q, 16'hFFFF);

    run_frames(3 * 67, BRIGHT, normal_plan(64));
    finish_phase("saturation");
    $display("SAT_COUNT after the saturating dwells: %0d %0d %0d %0d", model.sat_count[0], model.sat_count[1],
             model.sat_count[2], model.sat_count[3]);
    for (int q = 0; q < 4; q++)
      if (model.sat_count[q] < 4096)
        fail($sformatf("the saturating dwells left SAT_COUNT of quadrant %0d at %0d, short of 4096", q,
                       model.sat_count[q]));

    // Back to the dwell, weights and cross gain that the dwell of 256 left for the later phases
    set_dwell(4);
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'h4000, 16'h0000);
    commit();
    for (int q = 0; q < 4; q++)
      set_manual_gain(q, 16'h4666);
  endtask

  // Commit at moments spread around a frame start with stream 3 eight cycles late, and a half
  // written weight table (second review R2)

  task automatic commit_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    logic [31:0]  value;
    int           offsets [6] = '{-16, 0, 6, 14, 26, 44};
    bit           pending;

    plan.skew[3] = 8;
    foreach (offsets[trial]) begin
      // New shadow set in the frame before: dwell 4 or 1, and a weight table of its own
      request = queue_frame(plan, CALIBRATED);
      fork
        wait_frame(request);
        begin
          wait_sync(request, 60);
          set_dwell(trial % 2 == 0 ? 4 : 1);
          for (int s = 0; s < 16; s++)
            set_weight(BROADCAST, s, 16'(16'h1000 + 16'h0700 * ((s + trial) % 8)), 16'h0000);
          wait_idle();
        end
      join

      while (model.dwell_pos != 0)
        run_frames(1, CALIBRATED, plan);

      // This frame starts a dwell. The commit lands before or after its frame_sync, and
      // COMMIT read later in the frame tells which; every quadrant must follow that.
      request = queue_frame(plan, CALIBRATED, 1'b1);
      fork
        wait_frame(request);
        begin
          wait_sync(request, offsets[trial]);
          write_reg(COMMIT_ADDR, 32'd1);
          wait_sync(request, 200);
          read_reg(COMMIT_ADDR, value);
          pending = value[0];
          if (pending)
            commit_times.push_back($realtime);
          else
            model.commit_pending = 1'b1;
          request.released = 1'b1;
        end
      join
      $display("COMMIT written %0d cycles from a frame_sync was taken by the %s frame", offsets[trial],
               pending ? "next" : "same");
    end

    // Half a weight table, with dwell starts passing and no commit
    while (model.dwell_pos != 0)
      run_frames(1, CALIBRATED, plan);
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        for (int s = 0; s < 8; s++)
          set_weight(BROADCAST, s, 16'h7000, 16'hF000);
        wait_idle();
      end
    join
    run_frames(2, CALIBRATED, plan);

    // The other half, then a commit; then COMMIT twice inside a dwell of 4
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        for (int s = 8; s < 16; s++)
          set_weight(BROADCAST, s, 16'h2000, 16'h1000);
        set_dwell(4);
        commit();
      end
    join

    while (model.dwell_pos != 1)
      run_frames(1, CALIBRATED, plan);
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        set_dwell(2);
        commit();
        check_reg(COMMIT_ADDR, 32'd1, "COMMIT pending inside a dwell");
        set_weight(2, 3, 16'h5555, 16'h0000);
        commit();
      end
    join
    run_frames(6, CALIBRATED, plan);
    drain();
    check_reg(COMMIT_ADDR, 32'd0, "COMMIT after the dwell start");
    finish_phase("commit");
  endtask

  // Map reads of word 0 in a gap inside both frames of a dwell of 2 (third review T1). The read is
  // issued 100 cycles into the frame, so the first free map cycle that it finds is the gap of 24
  // cycles at beat 300. The lane's pixel counters must not restart on it, or the results after the
  // gap go to the wrong dwell words.
  task automatic word_zero_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    logic [31:0]  value;
    logic         error;
    int           waits;
    int           answered;
    int           last_beat;

    set_dwell(2);
    commit();
    run_frames(1, CALIBRATED, plan);
    while (model.dwell_pos != 0)
      run_frames(1, CALIBRATED, plan);

    plan.hole_beat   = 300;
    plan.hole_length = 24;
    for (int frame = 0; frame < 2; frame++) begin
      int q = 1 + frame;
      int lane = frame;
      request = queue_frame(plan, CALIBRATED);
      fork
        wait_frame(request);
        begin
          wait_sync(request, 100);
          bus(1'b0, map_addr(q, lane, 0, frame), '0, value, error, waits);
          answered  = driver.edge_count;
          last_beat = request.sync_at + 512 + plan.hole_length;
          if (error || value !== (frame ? model.map[q][lane][0][63:32] : model.map[q][lane][0][31:0]))
            fail($sformatf("word 0 of the map of quadrant %0d, lane %0d read in a gap returned 0x%08h%s", q, lane,
                           value, error ? " with ERROR" : ""));
          if (answered >= last_beat)
            fail($sformatf("the map read of word 0 ended %0d cycles after the frame_sync, after the frame's last beat",
                           answered - request.sync_at));
        end
      join
    end

    // The next dwell, without gaps
    run_frames(2, CALIBRATED, normal_plan(64));
    finish_phase("word 0 in a gap");
  endtask

  // A commit frame 40 cycles after a dwell-1 frame, with a new weight table and window (third review
  // T2). The frame before reads its weights at W9 until 38 cycles after its last beat, and the new
  // set loads 42 cycles after it, so every word of that frame must have the old table. The solver
  // runs with k = 1, so that the window of its last pixels shows in the later gains too.
  task automatic short_gap_commit_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_plan_t  short_plan = normal_plan(40);
    frame_request previous;

    set_dwell(1);
    commit();
    set_ctrl(1'b1, 1);
    while (model.dwell_pos != 0 || model.dwell_active != 0)
      run_frames(1, CALIBRATED, plan);

    // The new set, shadow only
    shadow_frame(plan);

    previous = queue_frame(plan, CALIBRATED);
    void'(queue_frame(short_plan, CALIBRATED));
    fork
      wait_frame(previous);
      begin
        wait_sync(previous, 60);
        commit();
        check_reg(COMMIT_ADDR, 32'd1, "COMMIT in the frame before the commit frame");
      end
    join
    run_frames(2, CALIBRATED, plan);
    check_reg(COMMIT_ADDR, 32'd0, "COMMIT after the commit frame");
    finish_phase("commit at a 40-cycle gap", 32'(1 << SHORT_GAP));
    set_ctrl(1'b0, 4);
  endtask

  task automatic shadow_frame(input frame_plan_t plan);
    frame_request request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 10);
        for (int s = 0; s < 16; s++)
          set_weight(BROADCAST, s, 16'(16'h7800 - 16'h0600 * s), (s % 2 == 0) ? 16'h2400 : 16'hE000);
        set_window(BROADCAST, 17'd18000, 17'd30000);
        wait_idle();
      end
    join
  endtask

  // Arithmetic at its limits, with streams 2 and 3 leading: rates and f saturated, weights past
  // 1.0, q_x saturated, and a window charge sum past 26 bits that the solver then divides by

  task automatic limits_phase();
    frame_plan_t plan = normal_plan(64);
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    int          errors;

    // 32 pixels of each quadrant get the largest gain. With charges near 65,535 their q_x
    // saturates at a cross gain of 1.1, and they take the frame's charge sum past 2^26.
    for (int q = 0; q < 4; q++)
      for (int lane = 0; lane < 2; lane++)
        for (int n = 0; n < 16; n++) begin
          int word = 32 * n + 5 * q + 3 * lane;
          model.map[q][lane][word][63:32] = 32'h0000_FFFF;
          addrs.push_back(map_addr(q, lane, word, 1));
          values.push_back(32'h0000_FFFF);
        end
    master.write_pipelined(addrs, values, errors);
    if (errors > 0)
      fail($sformatf("%0d map writes ended with ERROR", errors));
    wait_idle();

    // A rate shift of 3 saturates most rates, so segment 15 with its slope goes past 1.0
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, (s % 3 == 0) ? 16'hC000 : 16'h6000, (s % 2 == 1) ? 16'h4000 : 16'hA000);
    set_window(BROADCAST, 17'd0, 17'h1FFFF);
    set_shifts(BROADCAST, 2'd3, 4'd0);
    set_dwell(1);
    commit();

    // The manual gain of 1.1 saturates q_x in the first frame. The solver then divides by the
    // saturated charge sum, and the frame after it takes that gain.
    set_ctrl(1'b0, 0);
    plan.skew = '{8, 5, 0, 2};
    while (model.dwell_pos != 0)
      run_frames(1, CALIBRATED, plan);
    run_frames(1, BRIGHT, plan);

    // CTRL acts at the next gain update, so it waits until this frame's update is done. That is
    // at most 90 cycles after the last beat by the gain timing budget.
    repeat (100)
      @(posedge pix_clk);
    set_ctrl(1'b1, 0);
    run_frames(2, BRIGHT, plan);
    finish_phase("limits");
    for (int q = 0; q < 4; q++)
      if (!model.qx_sat[q] || model.last_sum_charge[q] != 26'h3FF_FFFF)
        fail($sformatf("the limits stimulus left q_x or the charge sum of quadrant %0d unsaturated", q));

    // QSTAT clears with a 1, SAT_COUNT with any write
    for (int q = 0; q < 4; q++) begin
      write_reg(quadrant_addr(q, QSTAT), 32'd1);
      write_reg(quadrant_addr(q, SAT_COUNT), 32'hFFFF_FFFF);
      model.qx_sat[q]    = 1'b0;
      model.sat_count[q] = 0;
    end
    for (int q = 0; q < 4; q++) begin
      check_reg(quadrant_addr(q, QSTAT), 32'd0, $sformatf("QSTAT of quadrant %0d once cleared", q));
      check_reg(quadrant_addr(q, SAT_COUNT), 32'd0, $sformatf("SAT_COUNT of quadrant %0d once written", q));
    end
  endtask

  // Frames with a gap of 1 to 4 cycles inside each, on all streams at one beat. The lane's pixel
  // counters at W7, W9 and W12 count valid pixels, so a gap must move none of them (third review T1).
  task automatic run_gapped_frames(input int number, input image_kind_t kind, input frame_plan_t plan);
    int           beats [8] = '{1, 511, 17, 256, 494, 100, 495, 31};
    frame_request request;
    for (int i = 0; i < number; i++) begin
      plan.hole_beat   = beats[(frames_sent + i) % 8];
      plan.hole_length = 1 + (frames_sent + i) % 4;
      request = queue_frame(plan, kind);
    end
    wait_frame(request);
  endtask

  // Gains at the minimum gap, with 0 and 8 cycles of skew (review O5)

  task automatic gain_gap_phase();
    frame_plan_t plan = normal_plan(64);

    program_calibration(1);

    // k = 0, so that every gain is the last frame's ratio and a late one shows in the data
    set_ctrl(1'b1, 0);

    run_gapped_frames(6, ALTERNATING, plan);
    plan.skew = '{0, 8, 4, 8};
    run_gapped_frames(6, ALTERNATING, plan);
    plan.skew = '{8, 0, 8, 0};
    run_gapped_frames(4, ALTERNATING, plan);
    finish_phase("gain timing");
  endtask

  // Count steps along both centre lines and at the centre corner (review L5)

  task automatic centre_phase();
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'(16'h0800 * (s % 8)), 16'(16'h1000 - 16'h0200 * s));
    set_window(BROADCAST, 17'd2000, 17'd40000);
    set_shifts(BROADCAST, 2'd0, 4'd4);
    commit();

    // A filter shift of 12 acts as 8. The lit band puts 4 to 183 pixels of a quadrant into the
    // window, so with a minimum of 119 some frames have too few for an update and some exactly enough.
    set_ctrl(1'b1, 12);
    set_min_pixels(119);

    run_gapped_frames(6, CENTRE, normal_plan(64));
    finish_phase("centre lines");
  endtask

  // frame_sync stuck high for 65,540 cycles. Its first cycle opens a frame, which is filled in
  // with zero pixels, and every later cycle is an early frame_sync whose own frame is dropped, so
  // DROP_COUNT must stop at 0xFFFF. Zero pixels give zero results whatever the map holds, which
  // lets this run while the maps load.
  task automatic stuck_sync_phase();
    frame_events_t events;
    int            from = driver.edge_count + 3;
    int            cycles = 65540;

    driver.hold_sync(from, cycles);
    wait_edge(from);
    image.zero();
    events.accepted  = 1'b1;
    events.hold      = 1'b0;
    events.broken    = '{1'b1, 1'b1, 1'b1, 1'b1};
    events.aborted   = 1'b0;
    events.gap       = driver.FOREVER;
    events.sent      = '{0, 0, 0, 0};
    events.sync_time = $realtime;
    model_frame(events);
    frames_accepted++;
    frames_broken++;
    wait_edge(from + cycles);

    // The last dropped frame never had its beats, so the next frame_sync finds it open
    previous_cut = 1'b1;
  endtask

  task automatic stuck_sync_checks();
    check_reg(DROP_COUNT_ADDR, 32'h0000_FFFF, "DROP_COUNT after frame_sync stuck high");
    check_reg(FRAME_COUNT_ADDR, 32'd1, "FRAME_COUNT after frame_sync stuck high");
    check_reg(BROKEN_COUNT_ADDR, 32'd1, "BROKEN_COUNT after frame_sync stuck high");
    check_reg(STATUS_ADDR, 32'((1 << EARLY_SYNC) | (1 << DROPPED)), "STATUS after frame_sync stuck high");
    run_frames(1, CALIBRATED, normal_plan(64));
    check_reg(DROP_COUNT_ADDR, 32'h0000_FFFF, "DROP_COUNT saturated, one dropped frame later");
    drain();
    clear_counters();
    check_reg(DROP_COUNT_ADDR, 32'd0, "DROP_COUNT once written");
    $display("stuck frame_sync done at %0.1f us", $realtime / 1000.0);
  endtask

  // Frames with wrong beat counts, short gaps and an early frame_sync (review L2, second review R1)

  task automatic broken_phase();
    frame_plan_t  plans [16];
    logic [31:0]  expect_status [16];
    frame_request request;

    set_ctrl(1'b1, 2);
    foreach (plans[i]) begin
      plans[i] = normal_plan(64);
      expect_status[i] = 32'd0;
    end

    // 511 beats on stream 2 with skew, 513 on stream 1
    plans[1].beats[2] = 511;
    plans[1].skew = '{0, 2, 5, 1};
    plans[2].gap = 100;
    expect_status[2] = 32'(1 << LAG_FILL);
    plans[3].beats[1] = 513;
    expect_status[4] = 32'(1 << EXCESS);

    // Gaps of 63 and 40 keep the old gains, 39 drops the frame
    plans[5].gap = 63;
    plans[5].skew = '{0, 4, 8, 2};
    expect_status[5] = 32'(1 << SHORT_GAP);
    plans[6].gap = 40;
    expect_status[6] = 32'(1 << SHORT_GAP);
    plans[7].gap = 39;
    expect_status[7] = 32'((1 << SHORT_GAP) | (1 << DROPPED));

    // Stream 3 loses its last 40 beats
    plans[9].beats[3] = 472;
    plans[9].hole_beat = 200;
    plans[9].hole_length = 3;
    plans[10].gap = 100;
    expect_status[10] = 32'(1 << LAG_FILL);

    // An early frame_sync cuts all four streams at beat 299 and its own frame is dropped
    plans[11].stop_at = 300;
    plans[12].gap = 5;
    expect_status[13] = 32'((1 << EARLY_SYNC) | (1 << DROPPED));

    foreach (plans[i]) begin
      request = queue_frame(plans[i], CALIBRATED);
      fork
        wait_frame(request);
        if (i != 12) begin
          wait_sync(request, 200);
          check_reg(STATUS_ADDR, expect_status[i], $sformatf("STATUS in frame %0d", i));
          write_reg(STATUS_ADDR, 32'h0000_00FF);
        end
      join
    end
    finish_phase("broken frames");
  endtask

  // Stream 0 nine cycles ahead of the others without gaps, then ten (third review T4). At nine no
  // zero beat is inserted and out_align's FIFOs of 10 hold the lead with no entry to spare. At ten,
  // streams 1 to 3 get one zero beat in the cycle before their first beat, their own beats move
  // back by one, and their last beat finds the frame closed.
  task automatic lead_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;

    plan.skew = '{0, 9, 9, 9};
    run_frames(1, CALIBRATED, plan);
    repeat (100)
      @(posedge pix_clk);
    check_reg(STATUS_ADDR, 32'd0, "STATUS after a frame with stream 0 nine cycles ahead");

    plan.skew = '{0, 10, 10, 10};
    request = queue_frame(plan, CALIBRATED, 1'b1);
    wait_sync(request, 540);
    for (int q = 1; q < 4; q++) begin
      image.fill_ahead(q, 1);
      request.events.broken[q] = 1'b1;
    end
    frames_broken++;
    request.released = 1'b1;
    wait_frame(request);
    repeat (100)
      @(posedge pix_clk);
    check_reg(STATUS_ADDR, 32'((1 << LAG_FILL) | (1 << EXCESS)), "STATUS after a frame with stream 0 ten cycles ahead");
    write_reg(STATUS_ADDR, 32'h0000_00FF);

    run_frames(1, CALIBRATED, normal_plan(64));
    finish_phase("stream 0 ahead");
  endtask

  // Pixel reset with results waiting in out_align and an output frame half sent (third review T7).
  // The cut frame must end without out_last, and the first word after the reset must start a new
  // output frame that is whole and as the model.
  task automatic output_reset_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    int           finished;
    int           sent;

    plan.skew = '{0, 3, 9, 6};
    run_frames(1, CALIBRATED, plan);
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 320);
        @(negedge pix_clk);
        finished = monitor.frames_finished;
        sent     = words_in_frame;
        if (sent < 128 || sent > 384)
          fail($sformatf("the pixel reset came with %0d words of the output frame sent, not about half", sent));
        pix_rst_n = 1'b0;
        driver.abort(driver.edge_count + 1);
        forget_pixel_state();
        repeat (16)
          @(negedge pix_clk);
        pix_rst_n = 1'b1;
      end
    join
    if (!request.events.aborted)
      fail("the frame under the pixel reset was not cut by it");
    wait_pixel_side();
    if (monitor.frames_finished != finished || monitor.valid_since_reset != 0)
      fail($sformatf("after the pixel reset %0d output frames ended and out_valid was high in %0d cycles, before any frame",
                     monitor.frames_finished - finished, monitor.valid_since_reset));
    clear_frame_lengths();

    program_calibration(1);
    run_frames(1, CALIBRATED, plan);
    finish_phase("pixel reset with an output frame half sent");
    if (frame_lengths.size() != 1 || frame_lengths[0] != 512)
      fail($sformatf("after the pixel reset %0d output frames came, the first of %0d words", frame_lengths.size(),
                     frame_lengths.size() > 0 ? frame_lengths[0] : 0));
  endtask

  // Output stalls, random backpressure and a slow packer (review O3, second review R4)

  task automatic backpressure_phase();
    frame_plan_t plan = normal_plan(64);
    int          cut_before;
    int          dropped_before;
    int          words_before;

    set_ctrl(1'b0, 4);
    cut_before = monitor.frames_cut;

    // out_ready low for 700 cycles, 100 words into the second output frame. The third frame
    // finds about 100 free words, so it is cut there; the fourth finds the buffer draining.
    monitor.stall_frame  = monitor.frames_finished + 1;
    monitor.stall_words  = 100;
    monitor.stall_cycles = 700;
    run_frames(2, CALIBRATED, plan);
    admission = CUT;
    shortest  = 90;
    longest   = 115;
    run_frames(1, CALIBRATED, plan);
    admission = WHOLE;
    run_frames(2, CALIBRATED, plan);
    drain();
    if (monitor.frames_cut - cut_before != 1)
      fail($sformatf("%0d output frames were cut by the 700-cycle stall, expected 1", monitor.frames_cut - cut_before));
    check_reg(OUT_DROP_FRAMES_ADDR, 32'd1, "OUT_DROP_FRAMES after the 700-cycle stall");
    check_reg(OUT_DROP_WORDS_ADDR, 32'(512 - monitor.last_cut_length), "OUT_DROP_WORDS after the 700-cycle stall");
    check_reg(STATUS_ADDR, 32'(1 << OUT_CUT), "STATUS after the 700-cycle stall");
    write_reg(STATUS_ADDR, 32'h0000_00FF);
    write_reg(OUT_DROP_FRAMES_ADDR, 32'd0);
    write_reg(OUT_DROP_WORDS_ADDR, 32'd0);

    // Random out_ready at 50%: whatever comes must be whole frames or cut ones
    cut_before     = monitor.frames_cut;
    dropped_before = monitor.frames_dropped;
    words_before   = monitor.words_dropped;
    monitor.pattern = READY_RANDOM;
    admission = ANY;
    run_frames(8, CALIBRATED, plan);
    monitor.pattern = READY_ALWAYS;
    drain(1600);
    check_drop_counters(cut_before, dropped_before, words_before, "random out_ready");

    // A packer that takes one word a frame period: the records run out and frames go whole
    cut_before     = monitor.frames_cut;
    dropped_before = monitor.frames_dropped;
    words_before   = monitor.words_dropped;
    monitor.pattern = READY_PULSE;
    monitor.pulse_count = 0;
    admission = WHOLE;
    run_frames(1, CALIBRATED, plan);
    admission = ANY;
    run_frames(6, CALIBRATED, plan);
    monitor.pattern = READY_ALWAYS;
    drain(1600);
    if (monitor.frames_dropped - dropped_before < 3)
      fail($sformatf("the slow packer saw %0d frames dropped whole, expected at least 3",
                     monitor.frames_dropped - dropped_before));
    check_drop_counters(cut_before, dropped_before, words_before, "the slow packer");

    // The next frames start whole
    admission = WHOLE;
    run_frames(2, CALIBRATED, plan);
    finish_phase("backpressure");
  endtask

  task automatic check_drop_counters(input int cut_before, input int dropped_before, input int words_before,
                                     input string phase);
    int          cut = monitor.frames_cut - cut_before;
    int          dropped = monitor.frames_dropped - dropped_before;
    logic [31:0] status = 0;
    if (cut > 0)
      status[OUT_CUT] = 1'b1;
    if (dropped > 0)
      status[OUT_DROP] = 1'b1;
    $display("%s: %0d output frames cut, %0d dropped whole, %0d words dropped", phase, cut, dropped,
             monitor.words_dropped - words_before);
    check_reg(OUT_DROP_FRAMES_ADDR, 32'(cut + dropped), $sformatf("OUT_DROP_FRAMES after %s", phase));
    check_reg(OUT_DROP_WORDS_ADDR, 32'(monitor.words_dropped - words_before), $sformatf("OUT_DROP_WORDS after %s", phase));
    check_reg(STATUS_ADDR, status, $sformatf("STATUS after %s", phase));
    write_reg(STATUS_ADDR, 32'h0000_00FF);
    write_reg(OUT_DROP_FRAMES_ADDR, 32'd0);
    write_reg(OUT_DROP_WORDS_ADDR, 32'd0);
  endtask

  // Reset values, writable bits and ERROR responses

  task automatic register_phase();
    logic [31:0] value;
    logic        error;
    int          waits;
    bit          okay;

    check_reg(ID_ADDR, ID_VALUE, "ID");
    check_reg(BRIDGE_ADDR, 32'd0, "BRIDGE");
    check_reg(CTRL_ADDR, 32'h0000_0400, "CTRL");
    check_reg(DWELL_ADDR, 32'd0, "DWELL");
    check_reg(COMMIT_ADDR, 32'd0, "COMMIT");
    check_reg(STATUS_ADDR, 32'd0, "STATUS");
    check_reg(BROKEN_COUNT_ADDR, 32'd0, "BROKEN_COUNT");
    check_reg(DROP_COUNT_ADDR, 32'd0, "DROP_COUNT");
    check_reg(OUT_DROP_WORDS_ADDR, 32'd0, "OUT_DROP_WORDS");
    check_reg(OUT_DROP_FRAMES_ADDR, 32'd0, "OUT_DROP_FRAMES");
    check_reg(MIN_PIXELS_ADDR, 32'd64, "MIN_PIXELS");
    check_reg(FRAME_COUNT_ADDR, 32'd0, "FRAME_COUNT");
    for (int q = 0; q < 4; q++) begin
      check_reg(16'(MANUAL_GAIN_ADDR + 4 * q), 32'h4000, "MANUAL_GAIN");
      check_reg(16'(GAIN_ADDR + 4 * q), 32'h4000, "GAIN");
    end
    for (int q = BROADCAST; q < 4; q++) begin
      for (int s = 0; s < 16; s++)
        check_reg(quadrant_addr(q, s), 32'h0000_4000, "WEIGHT");
      check_reg(quadrant_addr(q, WIN_LO), 32'd0, "WIN_LO");
      check_reg(quadrant_addr(q, WIN_HI), 32'h1FFFF, "WIN_HI");
      check_reg(quadrant_addr(q, SHIFTS), 32'h0000_0800, "SHIFTS");
      check_reg(quadrant_addr(q, QSTAT), 32'd0, "QSTAT");
      check_reg(quadrant_addr(q, SAT_COUNT), 32'd0, "SAT_COUNT");
      check_reg(quadrant_addr(q, FORCED_COUNT), 32'd0, "FORCED_COUNT");
    end

    // Writable bits, then the reset values again
    write_reg(CTRL_ADDR, 32'hFFFF_FFFF);
    check_reg(CTRL_ADDR, 32'h0000_0F01, "CTRL with every bit written");
    write_reg(CTRL_ADDR, 32'h0000_0400);
    write_reg(MIN_PIXELS_ADDR, 32'hFFFF_FFFF);
    check_reg(MIN_PIXELS_ADDR, 32'h0000_07FF, "MIN_PIXELS with every bit written");
    write_reg(MIN_PIXELS_ADDR, 32'd64);
    write_reg(DWELL_ADDR, 32'hFFFF_FFFF);
    check_reg(DWELL_ADDR, 32'h0000_00FF, "DWELL with every bit written");
    write_reg(DWELL_ADDR, 32'd0);
    write_reg(16'(MANUAL_GAIN_ADDR + 8), 32'hFFFF_ABCD);
    check_reg(16'(MANUAL_GAIN_ADDR + 8), 32'h0000_ABCD, "MANUAL_GAIN 2 with every bit written");
    write_reg(16'(MANUAL_GAIN_ADDR + 8), 32'h4000);
    write_reg(quadrant_addr(3, SHIFTS), 32'hFFFF_FFFF);
    check_reg(quadrant_addr(3, SHIFTS), 32'h0000_0F03, "SHIFTS of quadrant 3 with every bit written");
    write_reg(quadrant_addr(3, SHIFTS), 32'h0000_0800);
    write_reg(quadrant_addr(0, WIN_HI), 32'hFFFF_2345);
    check_reg(quadrant_addr(BROADCAST, WIN_HI), 32'h0001_2345, "WIN_HI read through the broadcast address");
    check_reg(quadrant_addr(1, WIN_HI), 32'h0001_FFFF, "WIN_HI of quadrant 1");
    write_reg(quadrant_addr(0, WIN_HI), 32'h0001_FFFF);

    // ERROR for unmapped and unaligned addresses and a halfword; IDLE is OKAY at once
    bus(1'b0, 16'h0300, '0, value, error, waits);
    if (!error)
      fail("a read of the unmapped address 0x0300 ended with OKAY");
    bus(1'b1, 16'h1000, 32'hDEAD_BEEF, value, error, waits);
    if (!error)
      fail("a write to the unmapped address 0x1000 ended with OKAY");
    bus(1'b0, 16'h0102, '0, value, error, waits);
    if (!error)
      fail("an unaligned read of 0x0102 ended with OKAY");
    bus(1'b1, CTRL_ADDR, 32'h0000_0001, value, error, waits, 3'd1);
    if (!error)
      fail("a halfword write to CTRL ended with OKAY");
    if (master.short_error)
      fail("an ERROR response had no first cycle with hreadyout low");
    check_reg(CTRL_ADDR, 32'h0000_0400, "CTRL after a refused halfword write");
    master.idle_transfer(okay);
    if (!okay)
      fail("an IDLE transfer did not end at once with OKAY");
    check_reg(BRIDGE_ADDR, 32'h0000_0004, "BRIDGE after ERROR responses");
    write_reg(BRIDGE_ADDR, 32'h0000_0004);
    check_reg(BRIDGE_ADDR, 32'h0000_0000, "BRIDGE after clearing its error bit");
  endtask

  // Map writes and status reads while frames keep their 64-cycle gap (review O4)

  task automatic map_traffic_phase();
    frame_plan_t   plan = normal_plan(64);
    logic [31:0]   value;
    logic          error;
    int            waits;
    int            bound = int'(600.0 * pix_period / 20.0) + 8;
    int            most_write_waits = 0;
    int            total_write_waits = 0;
    int            most_status_waits = 0;
    int            most_bridge_waits = 0;
    bit            change_pending = 1'b0;
    bit            bus_done = 1'b0;
    map_change_t   change;

    program_calibration(2);
    run_frames(1, CALIBRATED, plan);

    // A write is done when the next pixel-side access gets through, and the bench takes that
    // moment as its completion
    fork
      begin
        while (!bus_done)
          run_frames(1, CALIBRATED, plan);
      end
      begin
        for (int n = 0; n < 16; n++) begin
          int          q = rng.below(4);
          int          lane = rng.below(2);
          int          word = band_word_number(rng.range(0, 54));
          int          half = rng.below(2);
          logic [31:0] new_value = rng.next();
          if (half == 1)
            new_value[31] = (rng.below(4) == 0);
          bus(1'b1, map_addr(q, lane, word, half), new_value, value, error, waits);
          if (error)
            fail("a map write while frames run ended with ERROR");
          if (change_pending) begin
            change.done = $realtime;
            map_changes.push_back(change);
          end
          change = '{0.0, q, lane, word, half, new_value};
          change_pending = 1'b1;
          total_write_waits += waits;
          if (waits > most_write_waits)
            most_write_waits = waits;
          if (waits > bound)
            fail($sformatf("a map write waited %0d fab_clk cycles, over the bound of %0d", waits, bound));

          if (n % 4 == 3) begin
            bus(1'b0, BRIDGE_ADDR, '0, value, error, waits);
            if (waits > most_bridge_waits)
              most_bridge_waits = waits;
            bus(1'b0, STATUS_ADDR, '0, value, error, waits);
            change.done = $realtime;
            map_changes.push_back(change);
            change_pending = 1'b0;
            if (error || value !== 32'd0)
              fail($sformatf("STATUS read 0x%08h while map writes ran", value));
            if (waits > most_status_waits)
              most_status_waits = waits;
            if (waits > 2 * bound)
              fail($sformatf("a STATUS read waited %0d fab_clk cycles behind a map write", waits));
          end
        end

        // Weight table loaded and committed in mid-frame
        while (driver.edge_count < driver.sync_at + 40 || driver.edge_count > driver.sync_at + 100)
          @(posedge pix_clk);
        for (int s = 0; s < 16; s++)
          set_weight(BROADCAST, s, 16'(16'h6000 - 16'h0300 * s), 16'h0800);
        commit();
        bus_done = 1'b1;
      end
    join

    if (most_bridge_waits != 0)
      fail($sformatf("a BRIDGE read waited %0d cycles while the bridge was busy", most_bridge_waits));
    $display("FIGURE map_write_most_waits %0d", most_write_waits);
    $display("FIGURE map_write_mean_waits %0d", total_write_waits / 16);
    $display("FIGURE status_read_most_waits %0d", most_status_waits);
    finish_phase("map traffic");
  endtask

  // rx1_valid stuck high for three frame periods, with a map read of quadrant 1 halfway (review L3)

  task automatic stuck_stream_phase();
    frame_plan_t plan = normal_plan(64);
    logic [31:0]  value;
    logic         error;
    int           waits;
    int           bound = int'(600.0 * pix_period / 20.0) + 8;
    frame_request first;
    frame_request last;

    run_frames(1, CALIBRATED, plan);
    plan.stuck[1] = 1'b1;
    first = queue_frame(plan, CALIBRATED);
    void'(queue_frame(plan, CALIBRATED));
    last = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(last);
      begin
        wait_sync(first, 864);
        bus(1'b0, map_addr(1, 0, 448, 0), '0, value, error, waits);
        $display("FIGURE stuck_map_read_waits %0d", waits);
        if (error || value !== model.map[1][0][448][31:0])
          fail($sformatf("a map read with rx1_valid stuck returned 0x%08h, expected 0x%08h",
                         value, model.map[1][0][448][31:0]));
        if (waits > bound)
          fail($sformatf("a map read with rx1_valid stuck waited %0d fab_clk cycles, over %0d", waits, bound));
        check_reg(STATUS_ADDR, 32'(1 << EXCESS), "STATUS with rx1_valid stuck");
      end
    join
    plan.stuck[1] = 1'b0;
    run_frames(2, CALIBRATED, plan);
    finish_phase("stuck stream", 32'(1 << EXCESS));
  endtask

  // What a pixel reset clears, on the bench side
  function automatic void forget_pixel_state();
    monitor.flush();
    model.reset();
    shadows.clear();
    commit_times.delete();
    map_changes.delete();
    frames_accepted = 0;
    frames_broken   = 0;
    frames_dropped  = 0;
    previous_cut    = 1'b0;
  endfunction

  // Short pixel resets, each followed by a posted write at a growing distance. The fabric side
  // has not seen the reset yet when the write is posted, so it may end OKAY, but it comes before
  // the bridge can have recovered and must be lost.
  task automatic short_reset_phase();
    logic [31:0] value;
    logic        error;
    int          waits;

    for (int trial = 0; trial < 16; trial++) begin
      real lead = 2.5 * trial;

      @(negedge fab_clk);
      fork
        begin
          #(50.0 - lead);
          pix_rst_n = 1'b0;
          #4.0;
          pix_rst_n = 1'b1;
        end
        begin
          repeat (2)
            @(negedge fab_clk);
          master.access_at_edge(1'b1, 16'(MANUAL_GAIN_ADDR + 4), 32'(16'h1000 + trial), value, error, waits);
        end
      join
      wait_pixel_side();
      read_reg(16'(MANUAL_GAIN_ADDR + 4), value);
      if (value !== 32'h0000_4000)
        fail($sformatf("a write posted %0.1f ns after a short pixel reset took effect (MANUAL_GAIN 1 reads 0x%08h)",
                       lead, value));
    end
    forget_pixel_state();
    write_reg(BRIDGE_ADDR, 32'h0000_0004);
    check_reg(STATUS_ADDR, 32'd0, "STATUS after the short pixel resets");
    check_reg(DWELL_ADDR, 32'd0, "DWELL after the short pixel resets");
    check_reg(quadrant_addr(3, 7), 32'h0000_4000, "WEIGHT 7 after the short pixel resets");
  endtask

  // Called right after the access in the first cycle after a fabric reset that cut a map write
  // waiting for its lane (third review T6). Reads of MANUAL_GAIN 1 follow with no idle cycle, and
  // after each ERROR reads of BRIDGE until pix_reset reads 0. Every read of the pixel domain up to
  // the fifth fab_clk edge after the release must end with ERROR, none after the ninth or after
  // pix_reset read 0, and BRIDGE must read busy once pix_reset reads 0. The first read that gets
  // through waits with hreadyout low until the quadrant has answered, at most 4.2 us after the release.
  task automatic accesses_after_fabric_reset(input real release_time, input int release_edge);
    logic [31:0] value;
    logic        error;
    int          waits;
    int          address_edge;
    int          last_error_edge = 0;
    bit          seen_clear = 1'b0;
    bit          okay = 1'b0;

    for (int n = 0; n < 20 && !okay; n++) begin
      address_edge = fab_edges + 1 - release_edge;
      master.access_at_edge(1'b0, 16'(MANUAL_GAIN_ADDR + 4), '0, value, error, waits);
      if (error) begin
        last_error_edge = address_edge;
        if (seen_clear || address_edge > 9)
          fail($sformatf("a read at the fab_clk edge %0d after the release ended with ERROR%s", address_edge,
                         seen_clear ? ", after BRIDGE.pix_reset read 0" : ""));
        for (int m = 0; m < 20 && !seen_clear; m++) begin
          master.access_at_edge(1'b0, BRIDGE_ADDR, '0, value, error, waits);
          if (!value[1]) begin
            seen_clear = 1'b1;
            if (!value[0])
              fail("BRIDGE read idle while the quadrant still had the map write from before the fabric reset");
          end
        end
      end else begin
        okay = 1'b1;
        if (address_edge <= 5)
          fail($sformatf("a read at the fab_clk edge %0d after the fabric reset got through", address_edge));
        if (value !== 32'h0000_3E00)
          fail($sformatf("MANUAL_GAIN 1 read 0x%08h after the fabric reset", value));
        if (waits == 0)
          fail("the first read after the fabric reset did not wait for the quadrant to finish the map write");
        $display("fabric reset: last ERROR at the fab_clk edge %0d after the release, first OKAY %0.0f ns after it with %0d waits",
                 last_error_edge, $realtime - release_time, waits);
        if ($realtime - release_time > 4200.0)
          fail($sformatf("the first OKAY came %0.0f ns after the fabric reset, over 4.2 us", $realtime - release_time));
      end
    end
    if (!okay)
      fail("no read of the pixel domain ended with OKAY after the fabric reset");
  endtask

  // Each domain reset alone in mid-traffic, and an access in the first cycle after each
  // (review L1, second review R3 and R5)

  task automatic reset_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    logic [31:0]  value;
    logic         error;
    int           waits;
    logic [31:0]  new_word = 32'h0123_4567;
    real          release_time;
    int           release_edge;

    short_reset_phase();

    set_dwell(1);
    for (int s = 0; s < 16; s++)
      set_weight(BROADCAST, s, 16'(16'h1800 + 16'h0500 * s), 16'h0000);
    commit();
    set_manual_gain(0, 16'h4200);
    set_manual_gain(1, 16'h3E00);
    set_manual_gain(2, 16'h4100);
    set_manual_gain(3, 16'h3F00);
    set_ctrl(1'b0, 4);
    run_frames(2, CALIBRATED, plan);

    // Fabric reset for 5 cycles while a posted map write waits for its map cycle
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 100);
        bus(1'b1, map_addr(2, 0, 32, 0), new_word, value, error, waits);
        if (error || waits != 0)
          fail($sformatf("a posted map write took %0d waits or ERROR", waits));

        // The write has reached quadrant 2 before the reset, so it lands in the next gap
        map_changes.push_back('{$realtime + 480.0 * pix_period, 2, 0, 32, 0, new_word});
        repeat (10)
          @(negedge fab_clk);
        fab_rst_n = 1'b0;
        repeat (5)
          @(negedge fab_clk);
        fab_rst_n = 1'b1;
        release_time = $realtime;
        release_edge = fab_edges;
        master.access_at_edge(1'b1, 16'(MANUAL_GAIN_ADDR + 4), 32'h0000_1234, value, error, waits);
        if (!error)
          fail("a write in the first cycle after the fabric reset ended with OKAY");
        accesses_after_fabric_reset(release_time, release_edge);
        check_reg(16'(MANUAL_GAIN_ADDR + 4), 32'h0000_3E00, "MANUAL_GAIN 1 after the write refused at the fabric reset");
        check_bridge(32'h0000_0004, "after the fabric reset");
        write_reg(BRIDGE_ADDR, 32'h0000_0004);
      end
    join

    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        check_reg(map_addr(2, 0, 32, 0), new_word, "map word written before the fabric reset");
        check_reg(CTRL_ADDR, 32'h0000_0400, "CTRL across the fabric reset");
        check_reg(DWELL_ADDR, 32'd0, "DWELL across the fabric reset");
        check_reg(quadrant_addr(1, 5), 32'(16'h1800 + 16'h0500 * 5), "WEIGHT 5 across the fabric reset");
        check_reg(16'(MANUAL_GAIN_ADDR + 12), 32'h0000_3F00, "MANUAL_GAIN 3 across the fabric reset");
      end
    join
    run_frames(2, CALIBRATED, plan);

    // Pixel reset while a map read waits for its map cycle
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 100);
        fork
          begin
            bus(1'b0, map_addr(3, 1, 200, 1), '0, value, error, waits);
            if (!error)
              fail("a map read cut by the pixel reset ended with OKAY");
          end
        join_none

        // The output is stalled from here, so that the reset finds a word waiting in the skid
        monitor.low_left = 1000;
        repeat (10)
          @(posedge fab_clk);

        @(negedge pix_clk);
        if (!monitor.stalled)
          fail("the output was not stalled when the pixel reset came");
        pix_rst_n = 1'b0;
        driver.abort(driver.edge_count + 10);
        forget_pixel_state();

        repeat (3)
          @(posedge fab_clk);
        check_bridge(32'h0000_0006, "during the pixel reset");
        bus(1'b1, CTRL_ADDR, 32'h0000_0001, value, error, waits);
        if (!error)
          fail("a write to CTRL during the pixel reset ended with OKAY");
        repeat (63)
          @(negedge pix_clk);

        // frame_sync in the first cycle after the release. The synchronizer still holds the
        // pixel domain in reset there, so it must be ignored and the next frame_sync opens the
        // first frame.
        driver.sync_at = driver.edge_count + 2;
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        monitor.low_left = 0;
        @(negedge fab_clk);
        master.access_at_edge(1'b0, CTRL_ADDR, '0, value, error, waits);
        if (!error)
          fail("a read in the first cycle after the pixel reset ended with OKAY");
        wait_pixel_side();
        if (monitor.valid_since_reset != 0)
          fail($sformatf("out_valid was high in %0d cycles after the pixel reset, before any frame",
                         monitor.valid_since_reset));
        check_reg(CTRL_ADDR, 32'h0000_0400, "CTRL after the pixel reset");
        check_reg(DWELL_ADDR, 32'd0, "DWELL after the pixel reset");
        check_reg(16'(MANUAL_GAIN_ADDR + 4), 32'h0000_4000, "MANUAL_GAIN 1 after the pixel reset");
        check_reg(quadrant_addr(2, 5), 32'h0000_4000, "WEIGHT 5 after the pixel reset");
        check_reg(STATUS_ADDR, 32'd0, "STATUS after the pixel reset");
        check_bridge(32'h0000_0004, "after the pixel reset");
      end
    join
    if (!request.events.aborted)
      fail("the frame under the pixel reset was not cut by it");

    run_frames(4, CALIBRATED, plan);
    finish_phase("resets");
  endtask

  task automatic check_map(input int q, input int lane, input int word, input int half);
    logic [63:0] value = model.map[q][lane][word];
    if (!map_known[q][lane][word])
      fail($sformatf("the bench reads word %0d of quadrant %0d, lane %0d, which the sparse maps left unwritten",
                     word, q, lane));
    check_reg(map_addr(q, lane, word, half), half ? value[63:32] : value[31:0],
              $sformatf("word %0d of the map of quadrant %0d, lane %0d, half %0d", word, q, lane, half));
  endtask

  // Map words of quadrant 0 read back, with no frame running and then from inside one. Pixel reads
  // of other words come before each read, so a read that never reaches the memory shows.
  task automatic map_readback_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    int           words [8] = '{5, 128, 256, 384, 16, 208, 336, 448};

    while (map_changes.size() > 0)
      apply_map_change(map_changes.pop_front());
    foreach (words[n])
      check_map(0, n % 2, words[n], (n / 2) % 2);

    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 60);
        check_map(0, 1, 304, 1);
        check_map(0, 0, 288, 0);
      end
    join
    finish_phase("map read-back");
  endtask

  // Released at a falling edge of fab_clk, so that an access started there meets the first
  // rising edge after the release
  task automatic fabric_reset(input int cycles);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles)
      @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // Fabric resets with the bridge idle in mid-frame, on a shared bus, at every point of the
  // handshake of a posted write, and twice while quadrant 0 still holds a map write

  task automatic fabric_reset_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    logic [31:0]  value;
    logic         error;
    int           waits;
    logic [31:0]  held;
    logic [31:0]  new_word;

    program_calibration(1);
    run_frames(1, CALIBRATED, plan);

    // Bridge idle, with BRIDGE.error set by an unmapped read, which the reset must clear
    bus(1'b0, 16'h0300, '0, value, error, waits);
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 150);
        fabric_reset(4);
        master.access_at_edge(1'b0, BRIDGE_ADDR, '0, value, error, waits);
        if (error || value[2])
          fail($sformatf("BRIDGE read 0x%08h%s in the first cycle after the fabric reset, expected error clear",
                         value, error ? " with ERROR" : ""));
        wait_pixel_side();
        check_reg(MIN_PIXELS_ADDR, 32'd64, "MIN_PIXELS across the fabric reset");
        check_reg(quadrant_addr(0, WIN_LO), 32'd3000, "WIN_LO of quadrant 0 across the fabric reset");
      end
    join
    run_frames(1, CALIBRATED, plan);

    // Shared bus: the slave must record an address phase in either of the two cycles after the
    // release, while it still holds its own HREADYOUT low, and end it with ERROR
    shared_bus = 1'b1;
    for (int delay = 0; delay < 2; delay++) begin
      fabric_reset(3);
      repeat (delay)
        @(negedge fab_clk);
      master.access_at_edge(1'b1, 16'(MANUAL_GAIN_ADDR + 12), 32'h0000_1357, value, error, waits);
      if (!error)
        fail($sformatf("a write with its address phase %0d cycles after the fabric reset ended with OKAY", delay));
      wait_pixel_side();
      check_reg(16'(MANUAL_GAIN_ADDR + 12), 32'(model.manual_gain[3]), "MANUAL_GAIN 3 after a write refused at the fabric reset");
    end
    shared_bus = 1'b0;
    if (master.short_error)
      fail("an ERROR response after a fabric reset had no first cycle with hreadyout low");

    // A reset 12 to 212 ns after a posted write. Whether the write is done depends on where the
    // reset meets it, but the bridge must come back, and the next write and read must be exact.
    held = 32'd64;
    for (int trial = 0; trial <= 40; trial++) begin
      logic [31:0] posted = 32'(100 + trial);
      @(negedge fab_clk);
      master.access_at_edge(1'b1, MIN_PIXELS_ADDR, posted, value, error, waits);
      if (error)
        fail("a posted write to MIN_PIXELS ended with ERROR");
      #(12.0 + 5.0 * trial);
      fab_rst_n = 1'b0;
      repeat (3)
        @(negedge fab_clk);
      fab_rst_n = 1'b1;
      wait_pixel_side();
      read_reg(MIN_PIXELS_ADDR, value);
      if (value !== held && value !== posted)
        fail($sformatf("MIN_PIXELS reads 0x%08h after a reset %0d ns after a write, expected 0x%08h or 0x%08h",
                       value, 12 + 5 * trial, held, posted));
      held = 32'(200 + trial);
      write_reg(MIN_PIXELS_ADDR, held);
      check_reg(MIN_PIXELS_ADDR, held, "MIN_PIXELS written after a fabric reset");
    end
    write_reg(MIN_PIXELS_ADDR, 32'd64);

    // The map write finishes in the gap, and the read after it waits for it
    new_word = ~model.map[0][0][80][31:0];
    request = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 100);
        bus(1'b1, map_addr(0, 0, 80, 0), new_word, value, error, waits);
        if (error || waits != 0)
          fail($sformatf("a posted map write took %0d waits or ERROR", waits));
        map_changes.push_back('{$realtime + 480.0 * pix_period, 0, 0, 80, 0, new_word});
        repeat (10)
          @(negedge fab_clk);
        for (int reset = 0; reset < 2; reset++) begin
          fabric_reset(5);
          master.access_at_edge(1'b1, 16'(MANUAL_GAIN_ADDR + 4), 32'h0000_2468, value, error, waits);
          if (!error)
            fail($sformatf("a write in the first cycle after fabric reset %0d ended with OKAY", reset + 1));
          repeat (12)
            @(negedge fab_clk);
        end
        check_reg(map_addr(0, 0, 80, 0), new_word, "map word written before two fabric resets");
        check_reg(16'(MANUAL_GAIN_ADDR + 4), 32'(model.manual_gain[1]), "MANUAL_GAIN 1 after two fabric resets");
        write_reg(BRIDGE_ADDR, 32'h0000_0004);
      end
    join
    run_frames(2, CALIBRATED, plan);
    finish_phase("fabric resets");
  endtask

  // Pixel resets in mid-frame, each with an access queued behind a posted map write of quadrant 0,
  // which the reset must cut: a long one with a read waiting, and a pulse of 2.5 ns with a write
  // waiting. After the pulse the frame_sync comes at the third edge, the first that counts, while
  // anything left over from before the reset would still be on its way.

  task automatic pixel_reset_phase();
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    frame_request next;
    logic [31:0]  value;
    logic         error;
    int           waits;
    logic [63:0]  old_word;
    bit           answered;
    int           release_edge;

    program_calibration(1);
    run_frames(1, CALIBRATED, plan);

    // Long reset, read waiting
    old_word = model.map[0][0][416];
    answered = 1'b0;
    request  = queue_frame(plan, CALIBRATED);
    fork
      wait_frame(request);
      begin
        wait_sync(request, 100);
        bus(1'b1, map_addr(0, 0, 416, 1), ~old_word[63:32], value, error, waits);
        if (error || waits != 0)
          fail($sformatf("a posted map write took %0d waits or ERROR", waits));
        fork
          begin
            bus(1'b0, STATUS_ADDR, '0, value, error, waits);
            if (!error)
              fail("a read queued behind a posted write ended with OKAY across a pixel reset");
            answered = 1'b1;
          end
        join_none
        repeat (20)
          @(negedge fab_clk);
        if (ahb_hreadyout)
          fail("the read behind the posted map write was not waiting when the pixel reset came");
        @(negedge pix_clk);
        pix_rst_n = 1'b0;
        driver.abort(driver.edge_count + 1);
        forget_pixel_state();
        repeat (16)
          @(negedge pix_clk);
        pix_rst_n = 1'b1;
        @(negedge fab_clk);
        master.access_at_edge(1'b1, DWELL_ADDR, 32'd3, value, error, waits);
        if (!error)
          fail("a write in the first cycle after the pixel reset ended with OKAY");
      end
    join
    if (!request.events.aborted)
      fail("the frame under the pixel reset was not cut by it");
    while (!answered)
      @(negedge fab_clk);
    wait_pixel_side();
    check_map(0, 0, 416, 1);
    check_reg(DWELL_ADDR, 32'd0, "DWELL after a write refused right after the pixel reset");
    run_frames(2, CALIBRATED, plan);
    finish_phase("long pixel reset");

    // Pulse, write waiting. Beats stop two edges ahead of it, so that the frame process is idle
    // and the next frame_sync can be placed at the third edge after the release.
    program_calibration(1);
    run_frames(1, CALIBRATED, plan);
    old_word = model.map[0][1][320];
    answered = 1'b0;
    request  = queue_frame(plan, CALIBRATED);
    wait_sync(request, 100);
    bus(1'b1, map_addr(0, 1, 320, 0), ~old_word[31:0], value, error, waits);
    if (error || waits != 0)
      fail($sformatf("a posted map write took %0d waits or ERROR", waits));
    fork
      begin
        bus(1'b1, 16'(MANUAL_GAIN_ADDR + 4), 32'h0000_2222, value, error, waits);
        if (!error)
          fail("a write waiting behind a posted write ended with OKAY across a pixel reset pulse");
        answered = 1'b1;
      end
    join_none
    wait_sync(request, 300);
    if (ahb_hreadyout)
      fail("the write behind the posted map write was not waiting when the pixel reset came");
    driver.abort(driver.edge_count + 1);
    repeat (3)
      @(negedge pix_clk);
    #0.5;
    pix_rst_n = 1'b0;
    forget_pixel_state();
    driver.started = 1'b0;
    #2.5;
    pix_rst_n = 1'b1;
    release_edge = driver.edge_count;
    monitor.quiet_edges = 2;
    next = queue_frame(plan, CALIBRATED);
    wait_sync(next, 0);
    if (next.sync_at != release_edge + 3)
      fail($sformatf("the bench placed the frame_sync %0d edges after the pulse, not 3", next.sync_at - release_edge));
    if (!request.events.aborted)
      fail("the frame under the pixel reset pulse was not cut by it");
    while (!answered)
      @(negedge fab_clk);
    wait_pixel_side();
    check_map(0, 1, 320, 0);
    check_reg(16'(MANUAL_GAIN_ADDR + 4), 32'h0000_4000, "MANUAL_GAIN 1 after the write refused at the pulse");
    wait_frame(next);
    run_frames(2, CALIBRATED, plan);
    finish_phase("pixel reset pulse");
  endtask

  // Test mode (scan_mode high, scan_en low) passes pix_rst_n straight to every pixel flop, so a
  // pulse between two rising edges resets them with no edge inside the reset. The outputs must
  // be at their reset values at once. scan_mode stays high for the two edges that refill the
  // synchronizer, because dropping it earlier would reset the domain again through it.
  task automatic test_mode_reset(input string name);
    @(negedge pix_clk);
    scan_mode = 1'b1;
    #0.5;
    pix_rst_n = 1'b0;
    #1.0;
    check_reset_outputs($sformatf("during the test-mode reset %s", name));
    pix_rst_n = 1'b1;
    #0.5;
    check_reset_outputs($sformatf("after the test-mode reset %s", name));
    monitor.pulse_reset();
    forget_pixel_state();
    repeat (2)
      @(posedge pix_clk);
    @(negedge pix_clk);
    scan_mode = 1'b0;
  endtask

  task automatic check_reset_outputs(input string name);
    if (out_valid !== 1'b0 || out_last !== 1'b0 || out_bad !== 1'b0)
      fail($sformatf("outputs %s: out_valid %b, out_last %b, out_bad %b", name, out_valid, out_last, out_bad));
  endtask

  // After a test-mode reset the block must stay idle and every counter and status must read as
  // after a fresh reset. The clock gates were open for two edges, so the quadrant registers
  // behind them are written again before the next frames, which must match the model.
  task automatic after_test_mode_reset(input string name);
    repeat (100)
      @(posedge pix_clk);
    wait_pixel_side();
    write_reg(BRIDGE_ADDR, 32'h0000_0004);
    if (monitor.valid_since_reset != 0)
      fail($sformatf("out_valid was high in %0d cycles after the test-mode reset %s, before any frame",
                     monitor.valid_since_reset, name));
    check_reg(STATUS_ADDR, 32'd0, $sformatf("STATUS after the test-mode reset %s", name));
    check_reg(FRAME_COUNT_ADDR, 32'd0, $sformatf("FRAME_COUNT after the test-mode reset %s", name));
    check_reg(OUT_DROP_WORDS_ADDR, 32'd0, $sformatf("OUT_DROP_WORDS after the test-mode reset %s", name));
    check_reg(CTRL_ADDR, 32'h0000_0400, $sformatf("CTRL after the test-mode reset %s", name));
    for (int q = 0; q < 4; q++) begin
      check_reg(16'(GAIN_ADDR + 4 * q), 32'h0000_4000, $sformatf("GAIN %0d after the test-mode reset %s", q, name));
      check_reg(quadrant_addr(q, QSTAT), 32'd0, $sformatf("QSTAT of quadrant %0d after the test-mode reset %s", q, name));
      check_reg(quadrant_addr(q, SAT_COUNT), 32'd0,
                $sformatf("SAT_COUNT of quadrant %0d after the test-mode reset %s", q, name));
    end
    program_calibration(1);
  endtask

  // Test-mode resets: in mid-frame with a word waiting in the output skid and saturated q_x in
  // the lanes, then in each cycle around quadrant 0 taking a new gain
  task automatic test_mode_phase();
    localparam int GAIN_EDGE = 54;
    frame_plan_t  plan = normal_plan(64);
    frame_request request;
    int           delivered;

    // The limits phase left pixel gains of 4 on every 32nd word, where a cross gain of 1.1
    // saturates q_x of a bright pixel
    program_calibration(1);
    set_ctrl(1'b0, 4);
    for (int q = 0; q < 4; q++)
      set_manual_gain(q, 16'h4666);
    run_frames(2, BRIGHT, plan);

    // The reset comes with beat 352 at W8, a word with the large pixel gain in lane 0
    request = queue_frame(plan, BRIGHT);
    wait_sync(request, 300);
    monitor.low_left = 200;
    wait_sync(request, 389);
    driver.abort(driver.edge_count + 1);
    repeat (2)
      @(posedge pix_clk);
    if (!monitor.stalled)
      fail("the output was not stalled when the test-mode reset came");
    test_mode_reset("in mid-frame");
    monitor.low_left = 0;
    wait_frame(request);
    if (!request.events.aborted)
      fail("the frame under the test-mode reset was not cut by it");
    after_test_mode_reset("in mid-frame");

    // The first output frame after it must be whole, with out_last on its last word (third review T5)
    clear_frame_lengths();
    delivered = monitor.frames_delivered;
    run_frames(2, CALIBRATED, plan);
    finish_phase("test-mode reset in mid-frame");
    if (frame_lengths.size() != 2 || frame_lengths[0] != 512 || monitor.frames_delivered != delivered + 2)
      fail($sformatf("after the test-mode reset in mid-frame %0d output frames came, the first of %0d words",
                     frame_lengths.size(), frame_lengths.size() > 0 ? frame_lengths[0] : 0));

    // Quadrant 0 holds its new gain in its input register for one cycle, 55 edges after the
    // last beat. The pulses fall in that cycle and in the one either side.
    for (int offset = GAIN_EDGE - 1; offset <= GAIN_EDGE + 1; offset++) begin
      set_manual_gain(0, 16'h4C00);
      run_frames(1, CALIBRATED, plan);
      request = queue_frame(plan, CALIBRATED);
      wait_frame(request);
      wait_edge(driver.last_beat + offset);
      test_mode_reset($sformatf("%0d edges after the last beat", offset + 1));
      after_test_mode_reset($sformatf("%0d edges after the last beat", offset + 1));
      run_frames(2, CALIBRATED, plan);
      finish_phase($sformatf("test-mode reset %0d edges after the last beat", offset + 1));
    end
  endtask

  // Posted writes with each address phase inside the data phase of the one before
  task automatic back_to_back_phase();
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    int          errors;

    for (int q = 0; q < 4; q++) begin
      addrs.push_back(16'(MANUAL_GAIN_ADDR + 4 * q));
      values.push_back(32'(16'h1111 * (q + 1)));
    end
    master.write_pipelined(addrs, values, errors);
    if (errors > 0)
      fail("back-to-back writes ended with ERROR");
    for (int q = 0; q < 4; q++)
      check_reg(16'(MANUAL_GAIN_ADDR + 4 * q), 32'(16'h1111 * (q + 1)),
                $sformatf("MANUAL_GAIN %0d written back to back", q));
  endtask

  // Run selection

  // About twice each run's length, so that a stuck run ends soon in the mutant checks
  function automatic real watchdog_us(input string name);
    case (name)
      "dwell":   return 8000.0;
      "framing": return 1500.0;
      "bus":     return 1500.0;
      "gains":   return 1000.0;
      default:   return 4000.0;
    endcase
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    monitor.verbose = verbose;
    rng = new(seed);
    monitor.reseed(seed + 1000);

    fork
      begin
        #(watchdog_us(test) * 1000.0);
        fail($sformatf("watchdog: run %s had no verdict after %0.0f us", test, watchdog_us(test)));
        $finish;
      end
    join_none

    case (test)
      "workload": run_workload();
      "dwell":    run_dwell();
      "framing":  run_framing();
      "gains":    run_gains();
      "bus":      run_bus();
      default:    fail($sformatf("no run is named %s", test));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

endmodule
