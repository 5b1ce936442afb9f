// Unit testbench of dwell_mem against the behavioural two-port memory, driven as the lane drives it

`timescale 1ns/1ps

module dwell_mem_sp_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.90625 clk = ~clk;

  // Reset falls after time 0, so that flops with an asynchronous reset see it before the first edge
  initial begin
    #1 rst_n = 1'b0;
  end

  // Lane side
  logic        read = 1'b0;
  logic [8:0]  read_address = '0;
  logic        write = 1'b0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_data;

  dwell_mem u_dwell_mem (
    .pix_clk       (clk),
    .pix_rst_n     (rst_n),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Reference
  logic [31:0] expected_data;
  logic [8:0]  expected_address;
  logic        expected_known;
  int          collisions;

  two_port_memory #(.KIND ("dwell")) u_model (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_address),
    .capture       (1'b0),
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
  int    edge_number = 0;
  int    checks = 0;
  int    failures = 0;
  int    shown = 0;
  int    reads = 0;
  int    even_reads = 0;
  int    reads_checked = 0;
  int    reads_unknown = 0;
  int    writes = 0;
  int    resets = 0;
  int    arrivals [$];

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
  bit          reset_at_edge = 1'b0;
  bit          last_read_even = 1'b0;
  bit          last_write_odd = 1'b0;
  bit          pair_open = 1'b0;
  int          read_edge = -10;

  always @(posedge clk) begin
    edge_number++;
    reset_at_edge = !rst_n;
    last_read_even = 1'b0;
    last_write_odd = 1'b0;
    if (rst_n && read) begin
      reads++;
      read_edge = edge_number;
      arrivals.push_back(edge_number + 2);
      if (!read_address[0]) begin
        even_reads++;
        last_read_even = 1'b1;
      end
    end
    if (rst_n && write) begin
      writes++;
      if (!write_address[0]) begin
        pair_open = 1'b1;
      end else begin
        pairs_due.push_back('{edge_number + 2, write_address[8:1]});
        pair_open = 1'b0;
        last_write_odd = 1'b1;
      end
    end
  end

  // Macro port
  function automatic void take_macro();
    if (macro_watch::seen && checking) begin
      if (reset_at_edge) begin
        fail($sformatf("MACRO %s cycle %0d: access in reset", test_name, edge_number));
      end else if (macro_watch::write) begin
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
    end
    macro_watch::seen = 1'b0;
  endfunction

  // A reset drops the reads in flight and the pairs not yet written
  always @(negedge rst_n) begin
    take_macro();
    arrivals.delete();
    pairs_due.delete();
    pair_open = 1'b0;
  end

  // Checks, half a cycle after each edge. read_data is compared from e + 2 of a read until the
  // next read's word arrives.
  always @(negedge clk) begin
    if (rst_n && checking) begin
      if (expected_known) begin
        checks++;
        if (read_data !== expected_data) begin
          fail($sformatf("MISMATCH %s cycle %0d address %0d expected %08h seen %08h", test_name, edge_number,
                         expected_address, expected_data, read_data));
        end
      end
      while (arrivals.size() > 0 && arrivals[0] <= edge_number) begin
        if (expected_known) begin
          reads_checked++;
        end else begin
          reads_unknown++;
        end
        void'(arrivals.pop_front());
      end
    end

    take_macro();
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

  // Lane pipeline from W9 to W12. Addresses and data are random where the request is low.
  bit         pipe_valid [4] = '{default: 1'b0};
  logic [8:0] pipe_pixel [4] = '{default: '0};
  bit         frame_first = 1'b1;

  task automatic step(input bit valid, input int pixel);
    @(negedge clk);
    for (int s = 3; s > 0; s--) begin
      pipe_valid[s] = pipe_valid[s - 1];
      pipe_pixel[s] = pipe_pixel[s - 1];
    end
    pipe_valid[0] = valid;
    pipe_pixel[0] = 9'(pixel);
    if (rst_n) begin
      read = valid && !frame_first;
      read_address = read ? 9'(pixel) : 9'(next_random());
      write = pipe_valid[3];
      write_address = write ? pipe_pixel[3] : 9'(next_random());
      write_data = next_random();
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(1'b0, 0);
  endtask

  // Pixels from up to last - 1 of a frame, a gap of 1 to longest_gap cycles coming before a pixel
  // with the given percentage
  task automatic pixels(input bit first, input int gap_percent, input int longest_gap, input int from = 0,
                        input int last = 512);
    frame_first = first;
    for (int p = from; p < last; p++) begin
      if (p > 0 && below(100) < gap_percent) begin
        idle(1 + below(longest_gap));
      end
      step(1'b1, p);
    end
  endtask

  // A dwell of whole frames. Every frame takes 256 macro writes, and 256 reads unless it is the first.
  task automatic dwell(input int frames, input int gap_percent, input int longest_gap, input int between = 64);
    for (int f = 0; f < frames; f++) begin
      int reads_before;
      int writes_before;
      reads_before = macro_watch::reads;
      writes_before = macro_watch::writes;
      pixels(f == 0, gap_percent, longest_gap);
      idle(between);
      if (macro_watch::reads - reads_before != (f == 0 ? 0 : 256) || macro_watch::writes - writes_before != 256) begin
        fail($sformatf("MACRO %s cycle %0d: frame %0d of its dwell took %0d reads and %0d writes", test_name,
                       edge_number, f, macro_watch::reads - reads_before, macro_watch::writes - writes_before));
      end
    end
  endtask

  // Pixel reset, asserted between edges before or after the next rising edge and released at a
  // falling edge. The lane's valid flops clear with it, so the reads and writes in flight go.
  int reset_open = 0;
  int reset_waiting = 0;
  int reset_reading = 0;

  task automatic pixel_reset(input int hold, input bit before_edge = 1'b0);
    if (before_edge || below(2) == 0) begin
      #1.5;
    end else begin
      #5.5;
    end
    if (rst_n) begin
      reset_open += int'(pair_open);
      reset_waiting += int'(last_read_even && last_write_odd);
      reset_reading += int'(edge_number - read_edge < 2);
    end
    rst_n = 1'b0;
    resets++;
    read = 1'b0;
    write = 1'b0;
    for (int s = 0; s < 4; s++) begin
      pipe_valid[s] = 1'b0;
    end
    repeat (hold) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Cases
  task automatic full_rate();
    dwell(4, 0, 1);
    dwell(2, 0, 1, 40);
  endtask

  task automatic random_gaps();
    dwell(3, 20, 9);
    dwell(2, 50, 3);
    dwell(2, 100, 1);
    dwell(2, 100, 2);
    dwell(2, 5, 40);
    dwell(2, 30, 9, 40 + below(40));
  endtask

  // Dwells of one to three frames back to back, at the 40 cycles after a held frame and at 64
  task automatic dwell_cycle();
    for (int round = 0; round < 2; round++) begin
      int between;
      between = round == 0 ? 40 : 64;
      for (int frames = 1; frames <= 3; frames++) begin
        dwell(frames, 0, 1, between);
      end
      dwell(1, 30, 3, between);
      dwell(3, 15, 4, between);
    end
  endtask

  // Resets at random points of a frame. The first frame after a reset starts a dwell.
  task automatic reset_mid();
    for (int r = 0; r < 24; r++) begin
      int gap_percent;
      gap_percent = r % 3 == 0 ? 0 : 10 + below(40);
      dwell(1, gap_percent, 4);
      if (r % 2 == 0) begin
        pixels(1'b0, gap_percent, 4, 0, 1 + below(511));
        idle(below(5));
        pixel_reset(1 + below(4));
      end else begin
        int p;

        // Right after an even read met an odd write, with the pair waiting
        p = 4 + below(400);
        pixels(1'b0, gap_percent, 4, 0, p);
        while (p < 511 && !(last_read_even && last_write_odd)) begin
          step(1'b1, p);
          p++;
        end
        pixel_reset(1 + below(4), 1'b1);
      end
      idle(below(3));
      dwell(2, gap_percent, 4, 40);
    end

    // In a dwell's first frame
    pixels(1'b1, 20, 3, 0, 300);
    pixel_reset(2);
    dwell(2, 0, 1);
    if (reset_open == 0 || reset_waiting == 0 || reset_reading == 0) begin
      fail($sformatf("FAIL %s: resets with a pair open %0d, waiting %0d, a read in flight %0d", test_name,
                     reset_open, reset_waiting, reset_reading));
    end
  endtask

  // The macro output is noise after every edge without a read
  task automatic dout_scramble();
    macro_watch::scramble = 1'b1;
    dwell(3, 0, 1);
    dwell(3, 30, 9, 40);
    dwell(2, 100, 1);
    macro_watch::scramble = 1'b0;
  endtask

  task automatic random_mix();
    for (int d = 0; d < 8; d++) begin
      int frames;
      frames = 1 + below(3);
      for (int f = 0; f < frames; f++) begin
        pixels(f == 0, below(3) == 0 ? 0 : below(60), 1 + below(9));
        idle(40 + below(60));
      end
      if (below(4) == 0) begin
        pixels(1'b0, below(30), 3, 0, 1 + below(511));
        pixel_reset(1 + below(5));
      end
    end
  endtask

  // Accesses out of the pair order, each of which one of the wrapper's assertions must report
  task automatic access(input bit read_now, input int read_at, input bit write_now, input int write_at);
    @(negedge clk);
    read = read_now;
    read_address = 9'(read_at);
    write = write_now;
    write_address = 9'(write_at);
    write_data = next_random();
  endtask

  task automatic bad_order();
    string names [6] = '{"odd read after another word's even read", "odd write without its even half",
                         "even write with a pair open", "read of the open pair's word",
                         "read of the waiting pair's word", "even read while a pair waits"};
    checking = 1'b0;
    foreach (names[c]) begin
      int errors_before;
      pixel_reset(2);
      access(1'b0, 0, 1'b0, 0);
      errors_before = assertion_errors();
      case (c)
        0: begin
          access(1'b1, 4, 1'b0, 0);
          access(1'b1, 7, 1'b0, 0);
        end
        1: access(1'b0, 0, 1'b1, 9);
        2: begin
          access(1'b0, 0, 1'b1, 12);
          access(1'b0, 0, 1'b1, 14);
        end
        3: begin
          access(1'b0, 0, 1'b1, 30);
          access(1'b1, 30, 1'b0, 0);
        end
        4: begin
          access(1'b0, 0, 1'b1, 10);
          access(1'b1, 20, 1'b1, 11);
          access(1'b1, 10, 1'b0, 0);
        end
        default: begin
          access(1'b0, 0, 1'b1, 10);
          access(1'b1, 20, 1'b1, 11);
          access(1'b1, 22, 1'b0, 0);
        end
      endcase
      access(1'b0, 0, 1'b0, 0);
      repeat (3) @(negedge clk);
      if (assertion_errors() == errors_before) begin
        fail($sformatf("FAIL %s: no assertion reported the %s", test_name, names[c]));
      end else begin
        $display("%s: the %s was reported", test_name, names[c]);
      end
    end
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
    int resets_before;
    test_name = name;
    failures_before = failures;
    checks_before = checks;
    checked_before = reads_checked;
    unknown_before = reads_unknown;
    pixel_reset(3);
    idle(3);
    errors_before = assertion_errors();
    resets_before = resets;
    even_before = even_reads;
    macro_reads_before = macro_watch::reads;
    case (name)
      "full_rate": full_rate();
      "random_gaps": random_gaps();
      "dwell_cycle": dwell_cycle();
      "reset_mid": reset_mid();
      "dout_scramble": dout_scramble();
      "random": random_mix();
      "bad_order": bad_order();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
    idle(8);

    if (name != "bad_order") begin
      if (reads_checked == checked_before) begin
        fail($sformatf("FAIL %s: no read was checked", name));
      end
      if (reads_unknown != unknown_before) begin
        fail($sformatf("FAIL %s: %0d reads of words the reference does not know", name, reads_unknown - unknown_before));
      end
      if (assertion_errors() != errors_before) begin
        fail($sformatf("FAIL %s: %0d assertion messages on lane traffic", name, assertion_errors() - errors_before));
      end
      if (resets == resets_before && macro_watch::reads - macro_reads_before != even_reads - even_before) begin
        fail($sformatf("FAIL %s: %0d macro reads for %0d even reads", name, macro_watch::reads - macro_reads_before,
                       even_reads - even_before));
      end
    end
    $display("%s: %0d reads checked, %0d cycle checks, %0d failures", name, reads_checked - checked_before,
             checks - checks_before, failures - failures_before);
  endtask

  initial begin
    int unsigned seed;
    string all [7] = '{"full_rate", "random_gaps", "dwell_cycle", "reset_mid", "dout_scramble", "random",
                       "bad_order"};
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

    if (collisions != 0) begin
      fail($sformatf("FAIL stimulus: %0d reads met a write of the same word", collisions));
    end
    $display("dwell_mem_sp_tb seed %0d: %0d cycle checks, %0d reads checked, %0d writes, %0d resets", seed, checks,
             reads_checked, writes, resets);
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
