// Unit testbench of obuf_mem against the behavioural two-port memory, driven as out_buffer drives it

`timescale 1ns/1ps

module obuf_mem_sp_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.90625 clk = ~clk;

  // Reset falls after time 0, so that flops with an asynchronous reset see it before the first edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // Input words and output side
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_ready = 1'b1;
  logic        scan_mode = 1'b0;

  // Bench modes: words freed as soon as they are read (full_wrap), captures repeated without a
  // read (stall), wrapper ports driven directly (bad_order)
  bit          free_at_read = 1'b0;
  bit          repeat_captures = 1'b0;
  logic        repeat_capture = 1'b0;
  bit          read_seen = 1'b0;
  bit          direct = 1'b0;
  logic        direct_write = 1'b0;
  logic [8:0]  direct_write_address = '0;
  logic        direct_read = 1'b0;
  logic [8:0]  direct_read_address = '0;
  logic        direct_capture = 1'b0;

  // out_buffer's pointers and read pipe, without the frame records
  logic       in_frame;
  logic       admitted;
  logic [9:0] write_pointer;
  logic [9:0] issue_pointer;
  logic [9:0] read_pointer;
  logic [9:0] read_count;
  logic       full;
  logic       almost_full;
  logic       has_room;
  logic       waiting;
  logic       first;
  logic       admit;
  logic       cut;
  logic       store;
  logic       s1_valid;
  logic       s2_valid;
  logic       s3_valid;
  logic [8:0] s1_address;
  logic       advance;
  logic       consume;
  logic       issue;
  logic       pipe_read;

  assign almost_full = (write_pointer + 10'd1 == {~read_pointer[9], read_pointer[8:0]});
  assign has_room = free_at_read ? (10'(write_pointer - read_count - 10'(pipe_read)) != 10'd512) : !full;
  assign waiting = (write_pointer != issue_pointer);
  assign first = !in_frame;
  assign admit = in_valid && first && has_room;
  assign cut = in_valid && !first && admitted && !has_room;
  assign store = admit || (in_valid && !first && admitted && has_room);
  assign advance = !s3_valid || out_ready;
  assign consume = s3_valid && out_ready;
  assign issue = advance && waiting;
  assign pipe_read = s1_valid && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      admitted <= 1'b0;
    end else if (in_valid) begin
      in_frame <= !in_last;
      if (first) begin
        admitted <= admit;
      end else if (cut) begin
        admitted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_count <= '0;
      full <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (consume) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (pipe_read) begin
        read_count <= read_count + 10'd1;
      end
      full <= !consume && (full || (store && almost_full));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s1_address <= '0;
      issue_pointer <= '0;
    end else if (advance) begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s1_address <= issue_pointer[8:0];
      if (issue) begin
        issue_pointer <= issue_pointer + 10'd1;
      end
    end
  end

  // Wrapper ports
  logic        write_enable;
  logic [8:0]  write_address;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        capture;
  logic [31:0] read_data;

  assign write_enable = direct ? direct_write : store;
  assign write_address = direct ? direct_write_address : write_pointer[8:0];
  assign read_enable = direct ? direct_read : pipe_read;
  assign read_address = direct ? direct_read_address : s1_address;
  assign capture = direct ? direct_capture : (s2_valid && advance) || (repeat_capture && !s2_valid);

  obuf_mem u_obuf_mem (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (in_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (read_data)
  );

  // Reference
  logic [31:0] expected_data;
  logic [8:0]  expected_address;
  logic        expected_known;
  int          collisions;

  two_port_memory #(.KIND ("obuf")) u_model (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .write         (write_enable),
    .write_address (write_address),
    .write_data    (in_data),
    .read          (read_enable),
    .read_address  (read_address),
    .capture       (capture),
    .read_data     (expected_data),
    .data_address  (expected_address),
    .data_known    (expected_known),
    .collisions    (collisions)
  );

  // Random numbers, the same in every simulator for one seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // Assertion messages of the wrapper so far. The run goes on after them (run.sh raises the
  // simulator's error limit), and every case but bad_order fails on one.
  function automatic int assertion_errors();
`ifdef VERILATOR
    return $c("Verilated::threadContextp()->errorCount()");
`else
    return 0;
`endif
  endfunction

  // Counters
  string test_name = "";
  bit    checking = 1'b1;
  bit    started = 1'b0;
  int    edge_number = 0;
  int    checks = 0;
  int    failures = 0;
  int    shown = 0;
  int    captures = 0;
  int    captures_checked = 0;
  int    captures_unknown = 0;
  bit    captured = 1'b0;
  int    writes = 0;
  int    reads = 0;
  int    even_reads = 0;
  int    write_edge [512] = '{default: -100};
  int    read_edge [512] = '{default: -100};
  int    close_reads = 0;
  int    close_writes = 0;
  int    late_captures = 0;
  int    longest_wait = 0;
  int    repeated = 0;
  int    cuts [2] = '{0, 0};
  int    drops = 0;
  int    resets = 0;
  int    reset_open = 0;
  int    reset_waiting = 0;

  function automatic void fail(input string message);
    failures++;
    if (shown < 100) begin
      shown++;
      $display("%s", message);
    end
  endfunction

  // Pairs closed by an odd write, due at the macro one or two edges later as one whole word. How
  // the two halves lie in the word is the wrapper's own, so their data is checked by reading back.
  typedef struct {
    int         due;
    logic [7:0] word;
  } pair_t;

  pair_t       pairs_due [$];
  bit          pair_open = 1'b0;
  bit          last_read_even = 1'b0;
  bit          last_write_odd = 1'b0;
  int          last_read_edge = 0;

  always @(posedge clk) begin
    edge_number++;
    last_read_even = 1'b0;
    last_write_odd = 1'b0;
    if (capture && rst_n) begin
      captures++;
      captured = 1'b1;
      if (!s2_valid && !direct) begin
        repeated++;
      end else begin
        late_captures += int'(edge_number - last_read_edge > 2);
        longest_wait = edge_number - last_read_edge > longest_wait ? edge_number - last_read_edge : longest_wait;
      end
    end
    if (read_enable) begin
      started = 1'b1;
      read_seen = rst_n;
      reads++;
      last_read_edge = edge_number;
      read_edge[read_address] = edge_number;
      if (edge_number - write_edge[read_address] == 2) begin
        close_reads++;
      end
      if (!read_address[0]) begin
        even_reads++;
        last_read_even = 1'b1;
      end
    end
    if (write_enable) begin
      started = 1'b1;
      writes++;
      write_edge[write_address] = edge_number;
      if (edge_number - read_edge[write_address] <= 6) begin
        close_writes++;
      end
      if (!write_address[0]) begin
        pair_open = 1'b1;
      end else begin
        pairs_due.push_back('{edge_number + 2, write_address[8:1]});
        pair_open = 1'b0;
        last_write_odd = 1'b1;
      end
    end
    if (rst_n && cut) begin
      cuts[write_pointer[0]]++;
    end
    if (rst_n && in_valid && first && !has_room) begin
      drops++;
    end
  end

  // Checks, half a cycle after each edge. read_data is compared once a capture has loaded a known
  // word, so the capture and the hold until the next one are both checked.
  always @(negedge clk) begin
    if (rst_n && checking) begin
      if (expected_known) begin
        checks++;
        if (read_data !== expected_data) begin
          fail($sformatf("MISMATCH %s cycle %0d address %0d expected %08h seen %08h", test_name, edge_number,
                         expected_address, expected_data, read_data));
        end
      end
      if (captured) begin
        if (expected_known) begin
          captures_checked++;
        end else begin
          captures_unknown++;
        end
      end
    end
    captured = 1'b0;

    // Macro port. Accesses before the first write and read come from flags still at their power-up
    // values and are not checked.
    if (macro_watch::seen && checking && started && macro_watch::write) begin
      if (pairs_due.size() == 0 || pairs_due[0].word != macro_watch::word) begin
        fail($sformatf("MACRO %s cycle %0d: write of word %0d that no pair asks for", test_name, edge_number,
                       macro_watch::word));
      end else begin
        if (macro_watch::mask != '1) begin
          fail($sformatf("MACRO %s cycle %0d address %0d: write with mask %016h", test_name, edge_number,
                         2 * macro_watch::word, macro_watch::mask));
        end
        void'(pairs_due.pop_front());
      end
    end
    macro_watch::seen = 1'b0;
    if (checking) begin
      while (pairs_due.size() > 0 && pairs_due[0].due <= edge_number) begin
        fail($sformatf("MACRO %s cycle %0d address %0d: pair not written two edges after it closed", test_name,
                       edge_number, 2 * pairs_due[0].word));
        void'(pairs_due.pop_front());
      end
    end else begin
      pairs_due.delete();
    end
  end

  always @(negedge rst_n) begin
    captured = 1'b0;
    read_seen = 1'b0;
  end

  // Stimulus at the falling edge. out_ready is low for ready_low more cycles and then high with
  // the given percentage. With random_stalls a stall of 1 to 2,000 cycles can start at any cycle.
  int ready_percent = 100;
  int ready_low = 0;
  bit random_stalls = 1'b0;

  task automatic step(input bit valid, input bit last);
    @(negedge clk);
    in_valid = valid && rst_n;
    in_last = last;
    in_data = next_random();
    if (random_stalls && ready_low == 0 && below(300) == 0) begin
      ready_low = 1 + (below(4) == 0 ? below(2000) : below(40));
    end
    if (ready_low > 0) begin
      out_ready = 1'b0;
      ready_low--;
    end else begin
      out_ready = below(100) < ready_percent;
    end
    repeat_capture = repeat_captures && read_seen && below(4) == 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 1'b0);
  endtask

  // Words from up to last - 1 of a frame of 512, a gap of 1 to longest_gap cycles coming before a
  // word with the given percentage. With odd_gaps set the gaps come only before odd addresses,
  // and are 3 to 20 cycles long.
  bit         odd_gaps = 1'b0;
  logic [9:0] next_address;

  assign next_address = write_pointer + 10'(store);

  task automatic words(input int gap_percent, input int longest_gap, input int from = 0, input int last = 512);
    for (int w = from; w < last; w++) begin
      // The word driven at the last falling edge is not yet counted in write_pointer
      if (odd_gaps) begin
        if (next_address[0] && below(100) < gap_percent) begin
          idle(3 + below(18));
        end
      end else if (w > 0 && below(100) < gap_percent) begin
        idle(1 + below(longest_gap));
      end
      step(1'b1, w == 511);
    end
  endtask

  task automatic frames(input int count, input int gap_percent, input int longest_gap, input int between = 64);
    repeat (count) begin
      words(gap_percent, longest_gap);
      idle(between);
    end
  endtask

  // Let the buffer run empty with out_ready high
  task automatic drain();
    random_stalls = 1'b0;
    ready_low = 0;
    ready_percent = 100;
    while (write_pointer != read_pointer || s1_valid || s2_valid || s3_valid) begin
      idle(1);
    end
    idle(4);
  endtask

  // Pixel reset of out_buffer, asserted between edges before or after the next rising edge and
  // released at a falling edge. The wrapper has no reset and runs on.
  task automatic pixel_reset(input int hold, input bit before_edge = 1'b0);
    if (before_edge || below(2) == 0) begin
      #1.5;
    end else begin
      #5.5;
    end
    if (rst_n) begin
      reset_open += int'(pair_open);
      reset_waiting += int'(last_read_even && last_write_odd);
    end
    rst_n = 1'b0;
    resets++;
    in_valid = 1'b0;
    repeat_capture = 1'b0;
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Cases
  task automatic stream();
    int reads_before;
    int writes_before;
    ready_percent = 100;
    for (int f = 0; f < 6; f++) begin
      reads_before = macro_watch::reads;
      writes_before = macro_watch::writes;
      frames(1, 0, 1);
      if (macro_watch::reads - reads_before != 256 || macro_watch::writes - writes_before != 256) begin
        fail($sformatf("MACRO %s cycle %0d: a frame took %0d reads and %0d writes", test_name, edge_number,
                       macro_watch::reads - reads_before, macro_watch::writes - writes_before));
      end
    end
  endtask

  // A backlog, then out_ready high: reads on every edge, each captured at the next, while the
  // frames go on being written
  task automatic capture_next();
    ready_percent = 100;
    ready_low = 300;
    frames(4, 0, 1);
    ready_low = 150;
    frames(2, 10, 2);
  endtask

  task automatic near_empty();
    ready_percent = 100;
    frames(2, 30, 3);
    frames(2, 50, 1, 64 + below(30));
    frames(1, 70, 2);
    frames(1, 5, 20);
  endtask

  task automatic split_write();
    odd_gaps = 1'b1;
    ready_percent = 100;
    frames(2, 60, 1);
    ready_percent = 70;
    frames(2, 40, 1);
    odd_gaps = 1'b0;
  endtask

  // Addresses written again as soon as they are read, in the same edge or the next, with the
  // captures of the old words held back. A stall fills the buffer and cuts a frame, and ends with
  // the first word of the next, which is then written in the edge of the read of its address.
  task automatic full_wrap();
    free_at_read = 1'b1;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 100;
      ready_low = 5000;
      frames(2, 0, 1);
      ready_low = 0;
      ready_percent = round == 0 ? 100 : 70 + 10 * round;
      frames(2, round == 0 ? 0 : 10, 2);
    end
    drain();
    free_at_read = 1'b0;
  endtask

  // A frame cut with the buffer full, the read pointer held at the given parity, a long idle and
  // then the next frame from the first address lost
  task automatic cut_at(input bit parity);
    int w;
    drain();
    ready_percent = 100;
    w = 0;
    // out_ready is already high for the next edge, which moves the read pointer once more
    while (w < 512 && !(w > 20 && read_pointer[0] != parity && s3_valid)) begin
      step(1'b1, w == 511);
      w++;
    end
    ready_low = 512 + 64 + 512 + 64 + 300 + below(200);
    words(0, 1, w);
    idle(64);
    frames(1, 0, 1);
    idle(300);
    while (ready_low > 0) begin
      idle(1);
    end
    idle(20);
    frames(1, 0, 1);
  endtask

  task automatic cut_even();
    cut_at(1'b1);
    cut_at(1'b1);
    cut_at(1'b0);

    // Stalls of different lengths with out_ready at 50% cut frames at either parity
    for (int s = 0; s < 3; s++) begin
      ready_low = 600 + 37 * s + below(20);
      ready_percent = 50;
      frames(3, s == 2 ? 20 : 0, 2);
      ready_percent = 95;
      frames(1, 0, 1);
    end
    drain();

    // A stall over a frame and most of the idle cycles after it, then out_ready high, keeps the
    // next frame 1 to 4 words short of a full buffer
    for (int s = 0; s < 4; s++) begin
      ready_low = 512 + 64 - 1 - s;
      ready_percent = 100;
      frames(2, 0, 1);
    end
    drain();
    if (cuts[1] == 0 || cuts[0] == 0 || close_writes == 0) begin
      fail($sformatf("FAIL %s: cuts after even and odd words %0d and %0d, %0d writes right behind a read", test_name,
                     cuts[1], cuts[0], close_writes));
    end
  endtask

  // Captures 1 to 2,000 edges after their reads while pairs are written, and captures repeated
  // without a read
  task automatic stall();
    repeat_captures = 1'b1;
    ready_percent = 100;
    words(0, 1, 0, 200);
    ready_low = 2000;
    words(10, 2, 200);
    idle(64);
    random_stalls = 1'b1;
    ready_percent = 90;
    frames(6, 10, 3);
    random_stalls = 1'b0;
    frames(2, 0, 1);
    drain();
    idle(40);
    repeat_captures = 1'b0;
    if (repeated == 0 || late_captures == 0 || longest_wait < 1000) begin
      fail($sformatf("FAIL %s: %0d captures without a read, %0d late captures, longest %0d edges after the read",
                     test_name, repeated, late_captures, longest_wait));
    end
  endtask

  // DOUT is noise after every edge without a read
  task automatic dout_scramble();
    macro_watch::scramble = 1'b1;
    stream();
    near_empty();
    repeat_captures = 1'b1;
    random_stalls = 1'b1;
    ready_percent = 80;
    frames(4, 20, 3);
    repeat_captures = 1'b0;
    drain();
    cut_at(1'b1);
    drain();
    macro_watch::scramble = 1'b0;
  endtask

  task automatic scan_hold();
    scan_mode = 1'b1;
    ready_percent = 100;
    frames(2, 20, 2);
    ready_percent = 70;
    frames(2, 20, 2);
    ready_low = 800;
    frames(2, 0, 1);
    drain();
    scan_mode = 1'b0;
  endtask

  // From the power-up values of the flops: out_buffer in reset for a few cycles, then a frame
  task automatic power_up();
    ready_percent = 100;
    frames(1, 20, 3);
    ready_percent = 70;
    frames(1, 20, 3);
  endtask

  // out_buffer resets at random points, and right after a pair closed in the edge of an even read,
  // so that it waits
  task automatic reset_mid();
    for (int r = 0; r < 24; r++) begin
      int w;
      ready_percent = r % 2 == 0 ? 100 : 40 + below(60);
      if (r % 4 == 3) begin
        ready_low = 600;
      end
      w = 1 + below(400);
      words(r % 3 == 0 ? 0 : below(40), 3, 0, w);
      if (r % 2 == 0) begin
        while (w < 511 && !(last_read_even && last_write_odd)) begin
          if (below(3) == 0) begin
            idle(1);
          end
          step(1'b1, 1'b0);
          w++;
        end
        pixel_reset(1 + below(4), 1'b1);
      end else begin
        idle(below(3));
        pixel_reset(1 + below(4));
      end
      idle(below(3));
      frames(1, below(30), 3);
    end
    drain();
    if (reset_open == 0 || reset_waiting == 0) begin
      fail($sformatf("FAIL %s: resets with a pair open %0d, waiting %0d", test_name, reset_open, reset_waiting));
    end
  endtask

  task automatic random_mix();
    for (int f = 0; f < 12; f++) begin
      ready_percent = below(4) == 0 ? 100 : 30 + below(71);
      random_stalls = below(3) == 0;
      repeat_captures = below(3) == 0;
      if (below(8) == 0) begin
        words(below(40), 1 + below(4), 0, 1 + below(511));
        idle(below(4));
        pixel_reset(1 + below(4));
        idle(2);
      end else begin
        words(below(3) == 0 ? 0 : below(50), 1 + below(4));
        idle(64 + (below(2) == 0 ? 0 : below(100)));
      end
    end
    repeat_captures = 1'b0;
    drain();
  endtask

  // Accesses out of the pair order, each of which one of the wrapper's assertions must report
  task automatic access(input bit write_now, input int write_at, input bit read_now, input int read_at,
                        input bit capture_now = 1'b0);
    @(negedge clk);
    direct_write = write_now;
    direct_write_address = 9'(write_at);
    direct_read = read_now;
    direct_read_address = 9'(read_at);
    direct_capture = capture_now;
    in_data = next_random();
  endtask

  task automatic bad_order();
    string names [5] = '{"odd read after another word's even read", "second odd read of a word",
                         "odd write after a closed pair", "odd write to another word than the open pair's",
                         "pair closed while another waits and an even read takes the port"};
    checking = 1'b0;
    direct = 1'b1;
    foreach (names[c]) begin
      int errors_before;
      int errors_between;

      // Pairs in order first, so that the wrapper starts from a known state
      errors_between = assertion_errors();
      access(1'b1, 40, 1'b0, 0);
      access(1'b1, 41, 1'b0, 0);
      access(1'b0, 0, 1'b1, 40);
      access(1'b0, 0, 1'b1, 41, 1'b1);
      access(1'b0, 0, 1'b0, 0, 1'b1);
      repeat (3) access(1'b0, 0, 1'b0, 0);
      errors_before = assertion_errors();
      case (c)
        0: begin
          access(1'b0, 0, 1'b1, 4);
          access(1'b0, 0, 1'b1, 7, 1'b1);
        end
        1: begin
          access(1'b0, 0, 1'b1, 4);
          access(1'b0, 0, 1'b1, 5, 1'b1);
          access(1'b0, 0, 1'b1, 5, 1'b1);
        end
        2: begin
          access(1'b1, 6, 1'b0, 0);
          access(1'b1, 7, 1'b0, 0);
          access(1'b1, 9, 1'b0, 0);
        end
        3: begin
          access(1'b1, 6, 1'b0, 0);
          access(1'b1, 9, 1'b0, 0);
        end
        default: begin
          access(1'b1, 6, 1'b0, 0);
          access(1'b1, 7, 1'b1, 0);
          access(1'b1, 8, 1'b1, 2);
          access(1'b1, 9, 1'b1, 4);
        end
      endcase
      access(1'b0, 0, 1'b0, 0);
      repeat (3) @(negedge clk);
      if (errors_before != errors_between) begin
        $display("%s: %0d assertion messages on the ordered pairs before the %s", test_name,
                 errors_before - errors_between, names[c]);
      end
      if (assertion_errors() == errors_before) begin
        fail($sformatf("FAIL %s: no assertion reported the %s", test_name, names[c]));
      end else begin
        $display("%s: the %s was reported", test_name, names[c]);
      end
    end
    direct = 1'b0;
    pixel_reset(2);
    checking = 1'b1;
  endtask

  // Runs
  task automatic run(input string name);
    int failures_before;
    int checks_before;
    int checked_before;
    int unknown_before;
    int errors_before;
    int even_before;
    int macro_reads_before;
    int collisions_before;
    test_name = name;
    failures_before = failures;
    checks_before = checks;
    checked_before = captures_checked;
    unknown_before = captures_unknown;
    pixel_reset(3);
    idle(3);
    errors_before = assertion_errors();
    even_before = even_reads;
    macro_reads_before = macro_watch::reads;
    collisions_before = collisions;
    cuts = '{0, 0};
    drops = 0;
    close_reads = 0;
    close_writes = 0;
    late_captures = 0;
    longest_wait = 0;
    repeated = 0;
    reset_open = 0;
    reset_waiting = 0;
    case (name)
      "stream": stream();
      "capture_next": capture_next();
      "near_empty": near_empty();
      "split_write": split_write();
      "full_wrap": full_wrap();
      "cut_even": cut_even();
      "stall": stall();
      "dout_scramble": dout_scramble();
      "scan_hold": scan_hold();
      "power_up": power_up();
      "reset_mid": reset_mid();
      "random": random_mix();
      "bad_order": bad_order();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
    drain();

    if (name != "bad_order") begin
      if (captures_checked == checked_before) begin
        fail($sformatf("FAIL %s: no capture was checked", name));
      end
      if (captures_unknown != unknown_before) begin
        fail($sformatf("FAIL %s: %0d captures of words the reference does not know", name,
                       captures_unknown - unknown_before));
      end
      if (assertion_errors() != errors_before) begin
        fail($sformatf("FAIL %s: %0d assertion messages on out_buffer traffic", name, assertion_errors() - errors_before));
      end
      if (macro_watch::reads - macro_reads_before != even_reads - even_before) begin
        fail($sformatf("FAIL %s: %0d macro reads for %0d even reads", name, macro_watch::reads - macro_reads_before,
                       even_reads - even_before));
      end
      if ((name == "stream" || name == "near_empty") && close_reads == 0) begin
        fail($sformatf("FAIL %s: no read came two edges after its write", name));
      end
      if (name == "full_wrap" && collisions == collisions_before) begin
        fail($sformatf("FAIL %s: no address was written in the edge of its read", name));
      end
      if (name != "full_wrap" && collisions != collisions_before) begin
        fail($sformatf("FAIL stimulus %s: %0d reads met a write of the same word", name, collisions - collisions_before));
      end
    end
    $display("%s: %0d captures checked, %0d cycle checks, %0d reads two edges after the write, %0d writes right behind a read, cuts after even/odd %0d/%0d, %0d drops, %0d failures",
             name, captures_checked - checked_before, checks - checks_before, close_reads, close_writes, cuts[1],
             cuts[0], drops, failures - failures_before);
  endtask

  initial begin
    int unsigned seed;
    string all [13] = '{"power_up", "stream", "capture_next", "near_empty", "split_write", "full_wrap", "cut_even",
                        "stall", "dout_scramble", "scan_hold", "reset_mid", "random", "bad_order"};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if ($value$plusargs("test=%s", test_name)) begin
      run(test_name);
    end else begin
      foreach (all[i]) begin
        run(all[i]);
      end
    end

    $display("obuf_mem_sp_tb seed %0d: %0d cycle checks, %0d captures checked, %0d writes, %0d reads, %0d resets",
             seed, checks, captures_checked, writes, reads, resets);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
