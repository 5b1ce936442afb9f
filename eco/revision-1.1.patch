Revision 1.1 of Beatrice-HPC: the gain solver limits its state to 0.5 to 2.0 in a divided update,
STATUS bit 8 (gain_limit) records a limited update, and ID reads 0x4245_0101. The model and the
testbenches follow. make eco-src applies it to a copy of the RTL, model and testbenches of release 1.0.

diff -ruN a/model/beatrice_model_pkg.sv b/model/beatrice_model_pkg.sv
--- a/model/beatrice_model_pkg.sv
+++ b/model/beatrice_model_pkg.sv
@@ -150,6 +150,23 @@
     return 24'(longint'(g) + step);
   endfunction
 
+  // Limit of a divided update, gain 0.5 to 2.0
+  localparam logic [23:0] G_LOW  = 24'h20_0000;
+  localparam logic [23:0] G_HIGH = 24'h80_0000;
+
+  // A state exactly on a bound is inside the limit and does not count as limited
+  function automatic bit beyond_limit(logic [23:0] g);
+    return g < G_LOW || g > G_HIGH;
+  endfunction
+
+  function automatic logic [23:0] limit(logic [23:0] g);
+    if (g < G_LOW)
+      return G_LOW;
+    if (g > G_HIGH)
+      return G_HIGH;
+    return g;
+  endfunction
+
   function automatic logic [15:0] gain_of(logic [23:0] g);
     longint rounded;
     rounded = (longint'(g) + 128) >> 8;
@@ -167,6 +184,7 @@
     int          filter_shift;
     int          min_pixels;
     logic [15:0] manual_gain [4];
+    bit          gain_limit;
 
     // Dwell counts as in the DWELL register (frames minus one)
     int          dwell_active, dwell_shadow, dwell_pos;
@@ -203,6 +221,7 @@
         last_sum_pixels[q] = 11'd0;
       end
       solver_on        = 1'b0;
+      gain_limit       = 1'b0;
       filter_shift     = 4;
       min_pixels       = 64;
       dwell_active     = 0;
@@ -212,15 +231,21 @@
       dwell_marked_bad = 1'b0;
     endfunction
 
-    // One gain update of quadrant q from its sums, as the solver does it
+    // One gain update of quadrant q from its sums, as the solver does it. Only a divided update
+    // is limited, so a state loaded from MANUAL_GAIN keeps its value through frames without one.
     function void update_gain(int q, bit broken);
+      logic [23:0] unlimited;
       if (!solver_on) begin
         g[q]         = {manual_gain[q], 8'd0};
         gain_next[q] = manual_gain[q];
         return;
       end
-      if (!broken && int'(last_sum_pixels[q]) >= min_pixels && last_sum_charge[q] != 0)
-        g[q] = filter(g[q], ratio(last_sum_count[q], last_sum_charge[q]), filter_shift);
+      if (!broken && int'(last_sum_pixels[q]) >= min_pixels && last_sum_charge[q] != 0) begin
+        unlimited = filter(g[q], ratio(last_sum_count[q], last_sum_charge[q]), filter_shift);
+        if (beyond_limit(unlimited))
+          gain_limit = 1'b1;
+        g[q] = limit(unlimited);
+      end
       gain_next[q] = gain_of(g[q]);
     endfunction
 
diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -36,7 +36,7 @@
   input  logic [31:0] bridge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4245_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4245_0101;
 
   typedef enum logic [2:0] {
     PHASE_RESET,
diff -ruN a/rtl/beatrice.sv b/rtl/beatrice.sv
--- a/rtl/beatrice.sv
+++ b/rtl/beatrice.sv
@@ -383,6 +383,7 @@
   logic [63:0] manual_gain;
   logic [3:0]  gain_valid_solver;
   logic [63:0] gain_solver_out;
+  logic        ev_gain_limit;
 
   gain_solver u_gain_solver (
     .pix_clk      (pix_clk),
@@ -397,7 +398,8 @@
     .min_pixels   (min_pixels),
     .manual_gain  (manual_gain),
     .gain_valid   (gain_valid_solver),
-    .gain         (gain_solver_out)
+    .gain         (gain_solver_out),
+    .gain_limit   (ev_gain_limit)
   );
 
   // Gain return register, the second of the two before the tap. The gains reset
@@ -478,7 +480,8 @@
     .ev_out_cut        (ev_out_cut),
     .ev_out_drop_frame (ev_out_drop_frame),
     .ev_out_drop_word  (ev_out_drop_word),
-    .ev_align_overflow (ev_align_overflow)
+    .ev_align_overflow (ev_align_overflow),
+    .ev_gain_limit     (ev_gain_limit)
   );
 
   // Output path
diff -ruN a/rtl/gain_solver.sv b/rtl/gain_solver.sv
--- a/rtl/gain_solver.sv
+++ b/rtl/gain_solver.sv
@@ -1,7 +1,8 @@
 // Cross-calibration solver for the four quadrant gains. Each quadrant's frame sums are held until
 // the shared divider takes them, oldest first and the lowest quadrant first among sums that arrived
 // together. The radix-4 divider forms sum_count * 2^14 / sum_charge in one load cycle and eight
-// steps, and two filter stages then update the quadrant's state G and send the rounded gain.
+// steps, and two filter stages then update the quadrant's state G and send the rounded gain. A
+// divided update that takes G below 0.5 or above 2.0 leaves it at that bound and raises gain_limit.
 module gain_solver (
   input  logic         pix_clk,
   input  logic         pix_rst_n,
@@ -15,13 +16,17 @@
   input  logic [10:0]  min_pixels,
   input  logic [63:0]  manual_gain,
   output logic [3:0]   gain_valid,
-  output logic [63:0]  gain
+  output logic [63:0]  gain,
+  output logic         gain_limit
 );
 
   localparam logic [1:0] MODE_MANUAL = 2'd0;
   localparam logic [1:0] MODE_KEEP = 2'd1;
   localparam logic [1:0] MODE_DIVIDE = 2'd2;
 
+  localparam logic [23:0] STATE_LOW = 24'h20_0000;
+  localparam logic [23:0] STATE_HIGH = 24'h80_0000;
+
   logic [3:0]       pending;
   logic [3:0][25:0] held_count;
   logic [3:0][25:0] held_charge;
@@ -64,7 +69,10 @@
   logic             filter_go;
 
   logic [23:0]      update_base;
+  logic [23:0]      updated;
   logic [24:0]      rounded;
+  logic             below;
+  logic             above;
 
   // arrival
   always_ff @(posedge pix_clk or negedge pix_rst_n) begin
@@ -212,12 +220,18 @@
   end
 
   // State G never leaves 0 to 0xFFFF00, because each update moves it towards a target in that
-  // range, so the rounded gain fits 16 bits without saturation.
+  // range, so the update fits 24 bits and the rounded gain 16 bits without saturation. The bounds
+  // round to exactly 0x2000 and 0x8000, so a limited update sends those.
   always_comb begin
     update_base = state[filter_quadrant];
+    updated = 24'({1'b0, update_base} + filter_step);
     rounded = {1'b0, update_base} + filter_step + 25'd128;
+    below = updated < STATE_LOW;
+    above = updated > STATE_HIGH;
   end
 
+  assign gain_limit = filter_go & (filter_mode == MODE_DIVIDE) & (below | above);
+
   // state and gain out
   always_ff @(posedge pix_clk or negedge pix_rst_n) begin
     if (!pix_rst_n) begin
@@ -233,8 +247,14 @@
           if (filter_mode == MODE_MANUAL) begin
             state[q] <= {manual_gain[16*q +: 16], 8'h00};
             gain[16*q +: 16] <= manual_gain[16*q +: 16];
+          end else if (filter_mode == MODE_DIVIDE && below) begin
+            state[q] <= STATE_LOW;
+            gain[16*q +: 16] <= 16'h2000;
+          end else if (filter_mode == MODE_DIVIDE && above) begin
+            state[q] <= STATE_HIGH;
+            gain[16*q +: 16] <= 16'h8000;
           end else begin
-            state[q] <= 24'({1'b0, update_base} + filter_step);
+            state[q] <= updated;
             gain[16*q +: 16] <= 16'(rounded >> 8);
           end
         end
diff -ruN a/rtl/pix_regs.sv b/rtl/pix_regs.sv
--- a/rtl/pix_regs.sv
+++ b/rtl/pix_regs.sv
@@ -28,7 +28,8 @@
   input  logic        ev_out_cut,
   input  logic        ev_out_drop_frame,
   input  logic        ev_out_drop_word,
-  input  logic        ev_align_overflow
+  input  logic        ev_align_overflow,
+  input  logic        ev_gain_limit
 );
 
   localparam logic [5:0] CTRL = 6'h00;
@@ -44,7 +45,7 @@
   localparam logic [5:0] MANUAL_GAIN = 6'h0C;
   localparam logic [5:0] GAIN = 6'h10;
 
-  logic [7:0]  status;
+  logic [8:0]  status;
   logic [15:0] broken_count;
   logic [15:0] drop_count;
   logic [15:0] out_drop_words;
@@ -52,7 +53,7 @@
   logic [31:0] frame_count;
 
   logic        write;
-  logic [7:0]  status_set;
+  logic [8:0]  status_set;
   logic [31:0] read_value;
 
   function automatic logic [15:0] count_up(input logic [15:0] value, input logic [1:0] amount);
@@ -63,7 +64,7 @@
 
   assign write = reg_req & reg_write;
 
-  assign status_set = {ev_align_overflow, ev_out_drop_frame, ev_out_cut, ev_dropped, ev_short_gap,
+  assign status_set = {ev_gain_limit, ev_align_overflow, ev_out_drop_frame, ev_out_cut, ev_dropped, ev_short_gap,
                        ev_early_sync, ev_lag_fill, ev_excess};
 
   // settings
@@ -99,7 +100,7 @@
   // set and cleared together stays set.
   always_ff @(posedge pix_clk or negedge pix_rst_n) begin
     if (!pix_rst_n) begin
-      status <= 8'd0;
+      status <= 9'd0;
       broken_count <= 16'd0;
       drop_count <= 16'd0;
       out_drop_words <= 16'd0;
@@ -107,7 +108,7 @@
       frame_count <= 32'd0;
     end else begin
       if (write && reg_index == STATUS) begin
-        status <= (status & ~reg_wdata[7:0]) | status_set;
+        status <= (status & ~reg_wdata[8:0]) | status_set;
       end else begin
         status <= status | status_set;
       end
@@ -148,7 +149,7 @@
       CTRL: read_value = {20'd0, filter_shift, 7'd0, solver_on};
       DWELL: read_value = {24'd0, dwell_shadow};
       COMMIT: read_value = {31'd0, commit_pending | commit_req};
-      STATUS: read_value = {24'd0, status};
+      STATUS: read_value = {23'd0, status};
       BROKEN_COUNT: read_value = {16'd0, broken_count};
       DROP_COUNT: read_value = {16'd0, drop_count};
       OUT_DROP_WORDS: read_value = {16'd0, out_drop_words};
diff -ruN a/tb/beatrice_tb.sv b/tb/beatrice_tb.sv
--- a/tb/beatrice_tb.sv
+++ b/tb/beatrice_tb.sv
@@ -441,6 +441,8 @@
   endtask
 
   function automatic void make_image(input image_kind_t kind, input int frame);
+    if (kind == PRESET)
+      return;
     image.make(kind, frame, rng);
     if (sparse)
       image.keep_band();
@@ -614,6 +616,11 @@
     wait_pixel_side();
   endtask
 
+  // STATUS as the bench expects it, with gain_limit from the model
+  function automatic logic [31:0] with_gain_limit(input logic [31:0] flags);
+    return flags | (32'(model.gain_limit) << GAIN_LIMIT);
+  endfunction
+
   // Counters, gains and sticky bits against the bench's own count and the model
   task automatic check_totals(input logic [31:0] status);
     check_reg(FRAME_COUNT_ADDR, 32'(frames_accepted), "FRAME_COUNT");
@@ -621,7 +628,7 @@
     check_reg(DROP_COUNT_ADDR, 32'(frames_dropped), "DROP_COUNT");
     check_reg(OUT_DROP_WORDS_ADDR, 32'd0, "OUT_DROP_WORDS");
     check_reg(OUT_DROP_FRAMES_ADDR, 32'd0, "OUT_DROP_FRAMES");
-    check_reg(STATUS_ADDR, status, "STATUS");
+    check_reg(STATUS_ADDR, with_gain_limit(status), "STATUS");
     for (int q = 0; q < 4; q++) begin
       check_reg(16'(GAIN_ADDR + 4 * q), 32'(model.gain_next[q]), $sformatf("GAIN %0d", q));
       check_reg(quadrant_addr(q, SAT_COUNT), 32'(model.sat_count[q]), $sformatf("SAT_COUNT of quadrant %0d", q));
@@ -632,7 +639,8 @@
 
   // Between phases, with no frame running, so that no clear meets an increment
   task automatic clear_counters();
-    write_reg(STATUS_ADDR, 32'h0000_00FF);
+    write_reg(STATUS_ADDR, 32'h0000_01FF);
+    model.gain_limit = 1'b0;
     write_reg(BROKEN_COUNT_ADDR, 32'd0);
     write_reg(DROP_COUNT_ADDR, 32'd0);
     write_reg(OUT_DROP_WORDS_ADDR, 32'd0);
@@ -700,6 +708,8 @@
     start_with_maps(16'h0800);
     gain_gap_phase();
     centre_phase();
+    limit_phase();
+    limit_reset_phase();
     foreach (frame_gaps[n])
       if (!frame_gaps[n])
         fail($sformatf("frame %0d of the gains run had no gap inside it on stream 0", n));
@@ -1143,6 +1153,241 @@
     finish_phase("centre lines");
   endtask
 
+  // Gain limit of the divided update, 0.5 to 2.0
+
+  // Window count sums that give the ratio itself, with 16,384 units of charge in the row. Larger
+  // sums saturate the ratio at 0xFFFF.
+  localparam int SATURATED = 256000;
+  localparam int FEW       = -1;
+  localparam int LIMIT_MIN_PIXELS = 20;
+
+  // Local row 1 of every quadrant gets gain 0x0100 with no offset and no dead time, so that a
+  // lit pixel adds its count and charge >> 6 to the window sums unchanged
+  task automatic load_limit_maps();
+    logic [15:0] addrs [$];
+    logic [31:0] values [$];
+    logic [63:0] word_value;
+    int          errors;
+
+    word_value = map_word(1'b0, 16'h0100, 16'h0000, 16'h0000);
+    for (int q = 0; q < 4; q++)
+      for (int lane = 0; lane < 2; lane++)
+        for (int word = 16; word < 32; word++) begin
+          model.map[q][lane][word] = word_value;
+          addrs.push_back(map_addr(q, lane, word, 0));
+          values.push_back(word_value[31:0]);
+          addrs.push_back(map_addr(q, lane, word, 1));
+          values.push_back(word_value[63:32]);
+        end
+    master.write_pipelined(addrs, values, errors);
+    if (errors > 0)
+      fail($sformatf("%0d map writes ended with ERROR", errors));
+    wait_idle();
+  endtask
+
+  // Every frame of the gains run has a gap inside it
+  function automatic frame_plan_t limit_plan();
+    frame_plan_t plan = normal_plan(64);
+    plan.hole_beat   = 300;
+    plan.hole_length = 2;
+    return plan;
+  endfunction
+
+  // Edge of the last beat, counted from the frame_sync
+  localparam int LAST_BEAT = 514;
+
+  function automatic void set_limit_image(input int sums [4]);
+    image.zero();
+    for (int q = 0; q < 4; q++)
+      if (sums[q] == FEW)
+        image.light_pixel(q, 20, 1000, 32768);
+      else
+        image.light_row(q, sums[q], 16384);
+  endfunction
+
+  // The stimulus must give the ratio and the kind of update that the step is written for
+  function automatic void check_limit_stimulus(input string name, input int sums [4]);
+    for (int q = 0; q < 4; q++) begin
+      int pixels = int'(model.last_sum_pixels[q]);
+      if (sums[q] == FEW) begin
+        if (pixels >= model.min_pixels)
+          fail($sformatf("%s: quadrant %0d has %0d window pixels, meant to be too few", name, q, pixels));
+      end else begin
+        logic [15:0] wanted = 16'((sums[q] > 32'hFFFF) ? 32'hFFFF : sums[q]);
+        logic [15:0] got    = ratio(model.last_sum_count[q], model.last_sum_charge[q]);
+        if (pixels < model.min_pixels || got !== wanted)
+          fail($sformatf("%s: quadrant %0d has ratio 0x%04h over %0d pixels, meant 0x%04h", name, q, got, pixels,
+                         wanted));
+      end
+    end
+  endfunction
+
+  // One frame at the given sums, then GAIN and STATUS once the update is done. With clear set,
+  // bit 8 is written mid-frame, well before the update.
+  task automatic limit_step(input string name, input int sums [4], input bit flag, input bit clear = 1'b0);
+    frame_request request;
+
+    set_limit_image(sums);
+    request = queue_frame(limit_plan(), PRESET);
+    if (clear) begin
+      wait_sync(request, 200);
+      write_reg(STATUS_ADDR, 32'(1 << GAIN_LIMIT));
+      model.gain_limit = 1'b0;
+    end
+    wait_frame(request);
+    check_limit_stimulus(name, sums);
+    if (model.gain_limit != flag)
+      fail($sformatf("%s: the model gives gain_limit %0d, the step is written for %0d", name, model.gain_limit, flag));
+
+    // CTRL and STATUS writes that follow must not meet this update
+    repeat (100)
+      @(posedge pix_clk);
+    for (int q = 0; q < 4; q++)
+      check_reg(16'(GAIN_ADDR + 4 * q), 32'(model.gain_next[q]), $sformatf("GAIN %0d after %s", q, name));
+    check_reg(STATUS_ADDR, with_gain_limit(32'd0), $sformatf("STATUS after %s", name));
+  endtask
+
+  task automatic clear_gain_limit(input string name);
+    write_reg(STATUS_ADDR, 32'(1 << GAIN_LIMIT));
+    model.gain_limit = 1'b0;
+    check_reg(STATUS_ADDR, 32'd0, $sformatf("STATUS once bit 8 is written after %s", name));
+  endtask
+
+  task automatic limit_phase();
+    check_reg(ID_ADDR, ID_VALUE, "ID");
+    load_limit_maps();
+    set_window(BROADCAST, 17'd1, 17'h1FFFF);
+    commit();
+    set_min_pixels(LIMIT_MIN_PIXELS);
+
+    // k = 0: a ratio exactly on a bound is not limited
+    set_ctrl(1'b1, 0);
+    limit_step("bounds exactly at k = 0", '{32'h8000, 32'h2000, 32'h7FFF, 32'h2001}, 1'b0);
+    limit_step("upper bound at k = 0", '{32'h8001, 32'h4000, 32'h4000, 32'h4000}, 1'b1);
+    clear_gain_limit("upper bound at k = 0");
+    limit_step("lower bound at k = 0", '{32'h4000, 32'h1FFF, 32'h4000, 32'h4000}, 1'b1);
+
+    // Bit 8 still set, written mid-frame: the limited update sets it again
+    limit_step("both bounds at k = 0", '{SATURATED, 16, 32'h9000, 32'h1000}, 1'b1, 1'b1);
+
+    // k = 8 from the bounds. A follow-up ratio of 0x7F80 or 0x2080 puts the state on a rounding
+    // edge, where a state one below the bound sends one less. 0x7F7F and 0x207F do the same for
+    // a state two or more above it.
+    set_ctrl(1'b1, 8);
+    limit_step("upper bound plus 1 at k = 8", '{32'h8001, 32'h2080, 32'h7F7F, 32'h207F}, 1'b1);
+    clear_gain_limit("upper bound plus 1 at k = 8");
+    limit_step("lower bound at k = 8", '{32'h7F80, 16, 32'h4000, 32'h4000}, 1'b1);
+    clear_gain_limit("lower bound at k = 8");
+    limit_step("states off the bounds at k = 8", '{32'h4000, 32'h207F, 32'h4000, 32'h4000}, 1'b0, 1'b1);
+    limit_step("both bounds again at k = 8", '{SATURATED, 16, 32'h4000, 32'h4000}, 1'b1);
+    clear_gain_limit("both bounds again at k = 8");
+    limit_step("states on the bounds at k = 8", '{32'h7F7F, 32'h2080, 32'h8000, 32'h4000}, 1'b0);
+
+    limit_clear_sweep();
+    manual_limit_phase();
+    finish_phase("gain limit");
+  endtask
+
+  // Bit 8 written at growing distances after the last beat of a frame in which all four updates
+  // are limited. The write may meet an update, so any single outcome is allowed up to 90 cycles
+  // after the last beat, but once a write comes after the updates every later one must too.
+  task automatic limit_clear_sweep();
+    int           offsets [9] = '{-100, 16, 32, 40, 48, 56, 64, 80, 120};
+    int           sums [4]    = '{SATURATED, SATURATED, SATURATED, SATURATED};
+    bit           cleared     = 1'b0;
+    frame_request request;
+    logic [31:0]  value;
+
+    set_ctrl(1'b1, 0);
+    foreach (offsets[n]) begin
+      set_limit_image(sums);
+      request = queue_frame(limit_plan(), PRESET);
+      wait_sync(request, LAST_BEAT + offsets[n]);
+      write_reg(STATUS_ADDR, 32'(1 << GAIN_LIMIT));
+      wait_frame(request);
+      repeat (100)
+        @(posedge pix_clk);
+      read_reg(STATUS_ADDR, value);
+      if (value & ~32'(1 << GAIN_LIMIT))
+        fail($sformatf("STATUS reads 0x%08h after a limited frame", value));
+      if (offsets[n] < 0 && !value[GAIN_LIMIT])
+        fail("bit 8 written before the last beat was not set again by the limited updates");
+      if (offsets[n] >= 90 && value[GAIN_LIMIT])
+        fail($sformatf("bit 8 written %0d cycles after the last beat is still set", offsets[n]));
+      if (cleared && value[GAIN_LIMIT])
+        fail($sformatf("bit 8 written %0d cycles after the last beat is set, but an earlier write came after the updates",
+                       offsets[n]));
+      if (!value[GAIN_LIMIT] && !cleared)
+        $display("bit 8 written %0d cycles after the last beat came after the limited updates", offsets[n]);
+      cleared |= !value[GAIN_LIMIT];
+      for (int q = 0; q < 4; q++)
+        check_reg(16'(GAIN_ADDR + 4 * q), 32'(model.gain_next[q]), $sformatf("GAIN %0d in the sweep", q));
+      model.gain_limit = value[GAIN_LIMIT];
+      if (value[GAIN_LIMIT])
+        clear_gain_limit("a write that met the updates");
+    end
+  endtask
+
+  // MANUAL_GAIN out of the range, solver off, then on. Frames without a divided update send the
+  // manual gain unlimited, and the first divided update moves the state onto the bound.
+  task automatic manual_limit_phase();
+    set_ctrl(1'b0, 4);
+    set_manual_gain(0, 16'h1000);
+    set_manual_gain(1, 16'hC000);
+    set_manual_gain(2, 16'h1000);
+    set_manual_gain(3, 16'hC000);
+    limit_step("manual gains with the solver off", '{SATURATED, 16, 32'h9000, 32'h1000}, 1'b0);
+
+    set_ctrl(1'b1, 4);
+    limit_step("too few pixels after the manual gains", '{FEW, FEW, FEW, FEW}, 1'b0);
+    limit_step("first update after the manual gains at k = 4", '{32'h4000, 32'h4000, FEW, FEW}, 1'b1);
+    clear_gain_limit("first update after the manual gains at k = 4");
+
+    set_ctrl(1'b1, 8);
+    limit_step("first update after the manual gains at k = 8", '{32'h4000, 32'h4000, 32'h4000, 32'hC000}, 1'b1);
+    clear_gain_limit("first update after the manual gains at k = 8");
+
+    for (int q = 0; q < 4; q++)
+      set_manual_gain(q, 16'h4000);
+  endtask
+
+  // Pixel resets just before, among and just after the four limited updates of a frame. The
+  // state must come back at 1.0, which the next update at k = 8 shows.
+  task automatic limit_reset_phase();
+    int offsets [3] = '{40, 60, 80};
+    int limited [4] = '{SATURATED, SATURATED, 16, 16};
+    int after [4]   = '{32'h7F80, 32'h2080, 32'h6000, 32'h3000};
+
+    foreach (offsets[n]) begin
+      frame_request request;
+
+      set_ctrl(1'b1, 0);
+      set_limit_image(limited);
+      request = queue_frame(limit_plan(), PRESET);
+      wait_frame(request);
+      wait_sync(request, LAST_BEAT + offsets[n]);
+      @(negedge pix_clk);
+      pix_rst_n = 1'b0;
+      forget_pixel_state();
+      repeat (16)
+        @(negedge pix_clk);
+      pix_rst_n = 1'b1;
+      wait_pixel_side();
+
+      for (int q = 0; q < 4; q++)
+        check_reg(16'(GAIN_ADDR + 4 * q), 32'h0000_4000,
+                  $sformatf("GAIN %0d after a pixel reset %0d cycles after the last beat", q, offsets[n]));
+      check_reg(STATUS_ADDR, 32'd0, $sformatf("STATUS after a pixel reset %0d cycles after the last beat", offsets[n]));
+
+      set_window(BROADCAST, 17'd1, 17'h1FFFF);
+      commit();
+      set_min_pixels(LIMIT_MIN_PIXELS);
+      set_ctrl(1'b1, 8);
+      limit_step($sformatf("first update after a pixel reset %0d cycles after the last beat", offsets[n]), after, 1'b0);
+    end
+    finish_phase("pixel resets at limited updates");
+  endtask
+
   // frame_sync stuck high for 65,540 cycles. Its first cycle opens a frame, which is filled in
   // with zero pixels, and every later cycle is an early frame_sync whose own frame is dropped, so
   // DROP_COUNT must stop at 0xFFFF. Zero pixels give zero results whatever the map holds, which
@@ -1175,7 +1420,7 @@
     check_reg(DROP_COUNT_ADDR, 32'h0000_FFFF, "DROP_COUNT after frame_sync stuck high");
     check_reg(FRAME_COUNT_ADDR, 32'd1, "FRAME_COUNT after frame_sync stuck high");
     check_reg(BROKEN_COUNT_ADDR, 32'd1, "BROKEN_COUNT after frame_sync stuck high");
-    check_reg(STATUS_ADDR, 32'((1 << EARLY_SYNC) | (1 << DROPPED)), "STATUS after frame_sync stuck high");
+    check_reg(STATUS_ADDR, with_gain_limit(32'((1 << EARLY_SYNC) | (1 << DROPPED))), "STATUS after frame_sync stuck high");
     run_frames(1, CALIBRATED, normal_plan(64));
     check_reg(DROP_COUNT_ADDR, 32'h0000_FFFF, "DROP_COUNT saturated, one dropped frame later");
     drain();
@@ -1232,7 +1477,7 @@
         wait_frame(request);
         if (i != 12) begin
           wait_sync(request, 200);
-          check_reg(STATUS_ADDR, expect_status[i], $sformatf("STATUS in frame %0d", i));
+          check_reg(STATUS_ADDR, with_gain_limit(expect_status[i]), $sformatf("STATUS in frame %0d", i));
           write_reg(STATUS_ADDR, 32'h0000_00FF);
         end
       join
@@ -1252,7 +1497,7 @@
     run_frames(1, CALIBRATED, plan);
     repeat (100)
       @(posedge pix_clk);
-    check_reg(STATUS_ADDR, 32'd0, "STATUS after a frame with stream 0 nine cycles ahead");
+    check_reg(STATUS_ADDR, with_gain_limit(32'd0), "STATUS after a frame with stream 0 nine cycles ahead");
 
     plan.skew = '{0, 10, 10, 10};
     request = queue_frame(plan, CALIBRATED, 1'b1);
@@ -1266,7 +1511,7 @@
     wait_frame(request);
     repeat (100)
       @(posedge pix_clk);
-    check_reg(STATUS_ADDR, 32'((1 << LAG_FILL) | (1 << EXCESS)), "STATUS after a frame with stream 0 ten cycles ahead");
+    check_reg(STATUS_ADDR, with_gain_limit(32'((1 << LAG_FILL) | (1 << EXCESS))), "STATUS after a frame with stream 0 ten cycles ahead");
     write_reg(STATUS_ADDR, 32'h0000_00FF);
 
     run_frames(1, CALIBRATED, normal_plan(64));
@@ -1346,7 +1591,7 @@
       fail($sformatf("%0d output frames were cut by the 700-cycle stall, expected 1", monitor.frames_cut - cut_before));
     check_reg(OUT_DROP_FRAMES_ADDR, 32'd1, "OUT_DROP_FRAMES after the 700-cycle stall");
     check_reg(OUT_DROP_WORDS_ADDR, 32'(512 - monitor.last_cut_length), "OUT_DROP_WORDS after the 700-cycle stall");
-    check_reg(STATUS_ADDR, 32'(1 << OUT_CUT), "STATUS after the 700-cycle stall");
+    check_reg(STATUS_ADDR, with_gain_limit(32'(1 << OUT_CUT)), "STATUS after the 700-cycle stall");
     write_reg(STATUS_ADDR, 32'h0000_00FF);
     write_reg(OUT_DROP_FRAMES_ADDR, 32'd0);
     write_reg(OUT_DROP_WORDS_ADDR, 32'd0);
@@ -1398,7 +1643,7 @@
              monitor.words_dropped - words_before);
     check_reg(OUT_DROP_FRAMES_ADDR, 32'(cut + dropped), $sformatf("OUT_DROP_FRAMES after %s", phase));
     check_reg(OUT_DROP_WORDS_ADDR, 32'(monitor.words_dropped - words_before), $sformatf("OUT_DROP_WORDS after %s", phase));
-    check_reg(STATUS_ADDR, status, $sformatf("STATUS after %s", phase));
+    check_reg(STATUS_ADDR, with_gain_limit(status), $sformatf("STATUS after %s", phase));
     write_reg(STATUS_ADDR, 32'h0000_00FF);
     write_reg(OUT_DROP_FRAMES_ADDR, 32'd0);
     write_reg(OUT_DROP_WORDS_ADDR, 32'd0);
@@ -1417,7 +1662,7 @@
     check_reg(CTRL_ADDR, 32'h0000_0400, "CTRL");
     check_reg(DWELL_ADDR, 32'd0, "DWELL");
     check_reg(COMMIT_ADDR, 32'd0, "COMMIT");
-    check_reg(STATUS_ADDR, 32'd0, "STATUS");
+    check_reg(STATUS_ADDR, with_gain_limit(32'd0), "STATUS");
     check_reg(BROKEN_COUNT_ADDR, 32'd0, "BROKEN_COUNT");
     check_reg(DROP_COUNT_ADDR, 32'd0, "DROP_COUNT");
     check_reg(OUT_DROP_WORDS_ADDR, 32'd0, "OUT_DROP_WORDS");
@@ -1596,7 +1841,7 @@
                          value, model.map[1][0][448][31:0]));
         if (waits > bound)
           fail($sformatf("a map read with rx1_valid stuck waited %0d fab_clk cycles, over %0d", waits, bound));
-        check_reg(STATUS_ADDR, 32'(1 << EXCESS), "STATUS with rx1_valid stuck");
+        check_reg(STATUS_ADDR, with_gain_limit(32'(1 << EXCESS)), "STATUS with rx1_valid stuck");
       end
     join
     plan.stuck[1] = 1'b0;
@@ -2236,7 +2481,7 @@
       "dwell":   return 8000.0;
       "framing": return 1500.0;
       "bus":     return 1500.0;
-      "gains":   return 1000.0;
+      "gains":   return 2000.0;
       default:   return 4000.0;
     endcase
   endfunction
diff -ruN a/tb/beatrice_tb_pkg.sv b/tb/beatrice_tb_pkg.sv
--- a/tb/beatrice_tb_pkg.sv
+++ b/tb/beatrice_tb_pkg.sv
@@ -4,7 +4,7 @@
   // Fabric-side registers
   localparam logic [15:0] ID_ADDR     = 16'h0000;
   localparam logic [15:0] BRIDGE_ADDR = 16'h0004;
-  localparam logic [31:0] ID_VALUE    = 32'h4245_0100;
+  localparam logic [31:0] ID_VALUE    = 32'h4245_0101;
 
   // Pixel-side registers
   localparam logic [15:0] CTRL_ADDR            = 16'h0100;
@@ -29,6 +29,7 @@
   localparam int OUT_CUT        = 5;
   localparam int OUT_DROP       = 6;
   localparam int ALIGN_OVERFLOW = 7;
+  localparam int GAIN_LIMIT     = 8;
 
   // Quadrant register indexes
   localparam int WIN_LO       = 16;
@@ -104,7 +105,8 @@
     real sync_time;
   } frame_events_t;
 
-  typedef enum int {CALIBRATED, ALTERNATING, SATURATING, CENTRE, BRIGHT} image_kind_t;
+  // PRESET frames are sent as the bench left the image
+  typedef enum int {CALIBRATED, ALTERNATING, SATURATING, CENTRE, BRIGHT, PRESET} image_kind_t;
 
   // Shadow settings as written, and snapshots of them taken once the writes were seen done. A
   // commit loads the shadow as it stands at the committing frame's frame_sync.
@@ -297,6 +299,27 @@
       end
     endfunction
 
+    // Local row 1 of quadrant q, lit so that its 32 pixels add up to the given sums of count and
+    // of charge in units of 64. Even columns are lit first, so that every pixel of the row has a
+    // lit neighbour and stays inside a window from a rate of 1.
+    function void light_row(input int q, input int count_sum, input int charge_units);
+      for (int n = 0; n < 32; n++) begin
+        int x     = (n < 16) ? 2 * n : 2 * (n - 16) + 1;
+        int row   = beatrice_model_pkg::det_row(q, 1);
+        int col   = beatrice_model_pkg::det_col(q, x);
+        int count = count_sum / 32 + ((n < count_sum % 32) ? 1 : 0);
+        int units = charge_units / 32 + ((n < charge_units % 32) ? 1 : 0);
+        counts[row][col]  = 13'(count);
+        charges[row][col] = 16'(64 * units);
+      end
+    endfunction
+
+    // One pixel of local row 1, too few for a gain update with its neighbours
+    function void light_pixel(input int q, input int x, input int count, input int charge);
+      counts[beatrice_model_pkg::det_row(q, 1)][beatrice_model_pkg::det_col(q, x)]  = 13'(count);
+      charges[beatrice_model_pkg::det_row(q, 1)][beatrice_model_pkg::det_col(q, x)] = 16'(charge);
+    endfunction
+
     // Darkens every pixel outside the band of the sparse maps
     function void keep_band();
       for (int q = 0; q < 4; q++)
diff -ruN a/tb/gain_solver_tb.sv b/tb/gain_solver_tb.sv
--- a/tb/gain_solver_tb.sv
+++ b/tb/gain_solver_tb.sv
@@ -8,6 +8,10 @@
   localparam int LATENCY_PER_DIVISION = 12;
   localparam longint WATCHDOG_CYCLES  = 3_000_000;
 
+  // gain_limit is sampled at the edge that writes the limited gain, one edge before gain_valid
+  // is seen high
+  localparam int LIMIT_LEAD = 1;
+
   typedef struct {
     logic [25:0] count;
     logic [25:0] charge;
@@ -39,6 +43,7 @@
   logic [63:0]  manual_gain  = {4{16'h4000}};
   logic [3:0]   gain_valid;
   logic [63:0]  gain;
+  logic         gain_limit;
 
   gain_solver dut (
     .pix_clk      (pix_clk),
@@ -53,7 +58,8 @@
     .min_pixels   (min_pixels),
     .manual_gain  (manual_gain),
     .gain_valid   (gain_valid),
-    .gain         (gain)
+    .gain         (gain),
+    .gain_limit   (gain_limit)
   );
 
   // Scoreboard
@@ -64,6 +70,10 @@
   logic [15:0] expected  [4];
   logic [15:0] last_gain [4];
   bit          owed      [4];
+  bit          limited   [4];
+  logic        limit_before    = 1'b0;
+  int          limit_pulses    = 0;
+  int          limited_updates = 0;
   longint      sent_at   [4];
   int          bound     [4];
   int          service_order [$];
@@ -97,12 +107,17 @@
   // One update from quadrant q's sums, as the solver must do it
   function automatic logic [15:0] model_update(int q, logic [25:0] count, logic [25:0] charge,
                                                logic [10:0] pixels, bit broken);
+    logic [23:0] unlimited;
+    limited[q] = 1'b0;
     if (!solver_on) begin
       model_g[q] = {manual_gain[16 * q +: 16], 8'd0};
       return manual_gain[16 * q +: 16];
     end
-    if (!broken && pixels >= min_pixels && charge != 0)
-      model_g[q] = filter(model_g[q], ratio(count, charge), int'(filter_shift));
+    if (!broken && pixels >= min_pixels && charge != 0) begin
+      unlimited  = filter(model_g[q], ratio(count, charge), int'(filter_shift));
+      limited[q] = beyond_limit(unlimited);
+      model_g[q] = limit(unlimited);
+    end
     return gain_of(model_g[q]);
   endfunction
 
@@ -124,6 +139,10 @@
       reset_cycles = 0;
       if ($isunknown(gain_valid))
         fail($sformatf("gain_valid unknown (%b)", gain_valid));
+      if ($isunknown(gain_limit))
+        fail("gain_limit unknown");
+      if (gain_limit === 1'b1)
+        limit_pulses++;
 
       // Gains out, checked in service order
       for (int q = 0; q < 4; q++) begin
@@ -156,6 +175,11 @@
               void'(service_order.pop_front());
             if (gain[16 * q +: 16] !== expected[q])
               fail($sformatf("quadrant %0d: gain 0x%h, model 0x%h", q, gain[16 * q +: 16], expected[q]));
+            if (((LIMIT_LEAD == 1) ? limit_before : gain_limit) !== limited[q])
+              fail($sformatf("quadrant %0d: gain_limit %b with gain 0x%h, model %b", q,
+                             (LIMIT_LEAD == 1) ? limit_before : gain_limit, gain[16 * q +: 16], limited[q]));
+            if (limited[q])
+              limited_updates++;
             if (latency > bound[q])
               fail($sformatf("quadrant %0d: gain %0d cycles after its sums, limit %0d", q, latency, bound[q]));
             if (bound[q] == LATENCY_PER_DIVISION && latency > max_latency_alone)
@@ -182,6 +206,7 @@
         end
       end
     end
+    limit_before = pix_rst_n ? gain_limit : 1'b0;
   end
 
   // Stimulus
@@ -293,7 +318,8 @@
     end
   endtask
 
-  // Divider edges at k = 0, where the gain equals the ratio
+  // Divider edges at k = 0, where the gain is the ratio limited to 0.5 to 2.0. Random operands
+  // also run at k = 1, where the reset state halves every ratio into the limit.
   task automatic divider_test();
     sums_t sums [4];
 
@@ -307,9 +333,9 @@
     sums[2] = sums_of(26'd3999, 26'd1000);
     sums[3] = sums_of(26'h3FF_FFFF, 26'h3FF_FFFF);
     send_and_wait(sums);
-    check_gain(0, 16'h0000, "zero count");
-    check_gain(1, 16'hFFFF, "ratio 4.0 saturated");
-    check_gain(2, 16'hFFEF, "ratio 3.999");
+    check_gain(0, 16'h2000, "zero count");
+    check_gain(1, 16'h8000, "ratio 4.0 saturated");
+    check_gain(2, 16'h8000, "ratio 3.999");
     check_gain(3, 16'h4000, "largest sums");
 
     sums[0] = sums_of(26'h3FF_FFFF, 26'd1);
@@ -317,13 +343,17 @@
     sums[2] = sums_of(26'd3, 26'd1);
     sums[3] = sums_of(26'h2AA_AAAA, 26'h3FF_FFFF, 11'd0);
     send_and_wait(sums);
-    check_gain(0, 16'hFFFF, "largest count over 1");
-    check_gain(1, 16'h0000, "1 over largest charge");
-    check_gain(2, 16'hC000, "ratio 3");
+    check_gain(0, 16'h8000, "largest count over 1");
+    check_gain(1, 16'h2000, "1 over largest charge");
+    check_gain(2, 16'h8000, "ratio 3");
     check_gain(3, 16'h2AAA, "ratio 2/3 with no pixels and MIN_PIXELS 0");
 
     // Random operands of random length
-    for (int n = 0; n < 150; n++) begin
+    for (int n = 0; n < 300; n++) begin
+      if (n == 150) begin
+        apply_reset(3);
+        filter_shift <= 4'd1;
+      end
       foreach (sums[q]) begin
         logic [25:0] count  = 26'($urandom) >> $urandom_range(25);
         logic [25:0] charge = (26'($urandom) >> $urandom_range(25)) | 26'd1;
@@ -331,9 +361,94 @@
         sums[q].skew = int'($urandom_range(8));
       end
       send_and_wait(sums);
+      if (n >= 150)
+        apply_reset(3);
+    end
+  endtask
+
+  // Sums whose ratio is exactly r, which may be above 0xFFFF to saturate it
+  function automatic sums_t ratio_sums(int r, int skew = 0);
+    int unit = 1 + int'($urandom_range(499));
+    return sums_of(26'(r * unit), 26'(16384 * unit), 11'($urandom_range(1024, 64)), 1'b0, skew);
+  endfunction
+
+  function automatic void set_ratios(output sums_t sums [4], input int r0, input int r1, input int r2, input int r3);
+    int ratios [4] = '{r0, r1, r2, r3};
+    foreach (sums[q])
+      sums[q] = ratio_sums(ratios[q], int'($urandom_range(8)));
+  endfunction
+
+  // Both bounds at k: each quadrant is put on a bound at k = 0, pushed past it or left on it at k,
+  // then moved off it by a ratio that leaves the state on a rounding edge, so that a state one
+  // below the bound or two above it sends a different gain
+  task automatic limit_test(int k);
+    sums_t sums [4];
+
+    apply_reset(3);
+    solver_on    <= 1'b1;
+    min_pixels   <= 11'd64;
+    filter_shift <= 4'd0;
+    set_ratios(sums, 'h9000, 'h1000, 'h8000, 'h2000);
+    send_and_wait(sums);
+    check_gain(0, 16'h8000, "onto the upper bound");
+    check_gain(1, 16'h2000, "onto the lower bound");
+
+    filter_shift <= 4'(k);
+    set_ratios(sums, 'h8001, 'h1FFF, 'h8000, 'h2000);
+    send_and_wait(sums);
+    set_ratios(sums, 'h7F80, 'h2080, 'h7F7F, 'h207F);
+    send_and_wait(sums);
+    set_ratios(sums, 'h20000, 'h0, 'h1_0000, 'h1);
+    send_and_wait(sums);
+    set_ratios(sums, 'h7F7F, 'h207F, 'h7F80, 'h2080);
+    send_and_wait(sums);
+
+    // Random ratios around and beyond both bounds
+    for (int n = 0; n < 30; n++) begin
+      foreach (sums[q])
+        sums[q] = ratio_sums(int'($urandom_range(3)) == 0 ? int'($urandom_range('h20000)) :
+                             int'($urandom_range(1)) == 0 ? int'($urandom_range('h8100, 'h7F00)) :
+                                                            int'($urandom_range('h2100, 'h1F00)),
+                             int'($urandom_range(8)));
+      send_and_wait(sums);
     end
   endtask
 
+  // MANUAL_GAIN outside the limit: frames without a divided update send it unlimited, and the
+  // first divided update puts the state on the bound whatever the ratio
+  task automatic manual_limit_test(int k);
+    sums_t sums [4];
+
+    apply_reset(3);
+    solver_on    <= 1'b0;
+    min_pixels   <= 11'd64;
+    filter_shift <= 4'(k);
+    manual_gain  <= {16'hC000, 16'h1000, 16'hFFFF, 16'h0001};
+    set_ratios(sums, 'h20000, 'h0, 'h9000, 'h1000);
+    send_and_wait(sums);
+
+    solver_on <= 1'b1;
+    sums[0] = sums_of(26'd1000, 26'd1000, 11'd63);
+    sums[1] = sums_of(26'd1000, 26'd1000, 11'd1024, 1'b1);
+    sums[2] = sums_of(26'd1000, 26'd0);
+    sums[3] = sums_of(26'd1000, 26'd1000, 11'd10);
+    send_and_wait(sums);
+    check_gain(0, 16'h0001, "manual gain kept by too few pixels");
+    check_gain(1, 16'hFFFF, "manual gain kept by a broken frame");
+    check_gain(2, 16'h1000, "manual gain kept by an empty window");
+    check_gain(3, 16'hC000, "manual gain kept by too few pixels");
+
+    // At k = 0 and 1 the filter moves these states into the limit by itself
+    set_ratios(sums, 'h4000, 'h4000, 'h4000, 'hC000);
+    send_and_wait(sums);
+    if (k < 2)
+      return;
+    check_gain(0, 16'h2000, "first update from a manual gain of 0x0001");
+    check_gain(1, 16'h8000, "first update from a manual gain of 0xFFFF");
+    check_gain(2, 16'h2000, "first update from a manual gain of 0x1000");
+    check_gain(3, 16'h8000, "first update from a manual gain of 0xC000");
+  endtask
+
   // Frames that leave the gain unchanged, and the manual gains
   task automatic hold_test();
     sums_t sums [4];
@@ -527,8 +642,17 @@
     reset_test();
     for (int k = 0; k <= 8; k++)
       step_test(k);
+    for (int k = 0; k <= 8; k++) begin
+      limit_test(k);
+      manual_limit_test(k);
+    end
+    if (limit_pulses != limited_updates)
+      fail($sformatf("%0d gain_limit pulses for %0d limited updates", limit_pulses, limited_updates));
+    if (limited_updates < 100)
+      fail($sformatf("only %0d limited updates", limited_updates));
 
     $display("Latency: at most %0d cycles alone and %0d in a queue", max_latency_alone, max_latency_together);
+    $display("Limited updates: %0d, each with one gain_limit pulse", limited_updates);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
diff -ruN a/tb/unit/cfg_bridge_tb.sv b/tb/unit/cfg_bridge_tb.sv
--- a/tb/unit/cfg_bridge_tb.sv
+++ b/tb/unit/cfg_bridge_tb.sv
@@ -356,7 +356,7 @@
 
     // Fabric-side registers
     read_word(16'h0000, data, error, waits);
-    check(!error && data == 32'h4245_0100 && waits == 0, "ID reads 0x42450100 with no wait state");
+    check(!error && data == 32'h4245_0101 && waits == 0, "ID reads 0x42450101 with no wait state");
     read_word(16'h0004, data, error, waits);
     check(!error && data == 32'h0 && waits == 0, "BRIDGE reads 0 once the bridge has recovered");
 
@@ -559,7 +559,7 @@
     @(negedge fab_clk);
     $display("reset-tail transfer held for %0d cycles", waits);
     read_word(16'h0000, data, error, waits);
-    check(!error && data == 32'h4245_0100, "ID reads right after the fabric reset");
+    check(!error && data == 32'h4245_0101, "ID reads right after the fabric reset");
     read_word(16'h0004, data, error, waits);
     check(!error && data[2] == 1'b1, "the reset-tail ERROR set BRIDGE.error");
     wait_fab(8);
diff -ruN a/tb/unit/gain_divider_tb.sv b/tb/unit/gain_divider_tb.sv
--- a/tb/unit/gain_divider_tb.sv
+++ b/tb/unit/gain_divider_tb.sv
@@ -14,6 +14,7 @@
   logic [63:0]  manual_gain = {4{16'h4000}};
   logic [3:0]   gain_valid;
   logic [63:0]  gain;
+  logic         gain_limit;
 
   gain_solver dut (.*);
 
@@ -64,6 +65,12 @@
     return (quotient > 40'hFFFF) ? 16'hFFFF : quotient[15:0];
   endfunction
 
+  // At k = 0 the gain is the ratio, limited to 0.5 to 2.0
+  function automatic logic [15:0] expected_gain(input logic [25:0] count, input logic [25:0] charge);
+    logic [15:0] quotient = expected_ratio(count, charge);
+    return (quotient < 16'h2000) ? 16'h2000 : (quotient > 16'h8000) ? 16'h8000 : quotient;
+  endfunction
+
   task automatic next_cycle();
     @(negedge pix_clk);
     sum_valid = 4'd0;
@@ -95,8 +102,8 @@
     done_total = 0;
     done_order.delete();
     wait_done(1);
-    check(done_gain[q] == expected_ratio(count, charge),
-          $sformatf("quadrant %0d: %0d / %0d gave 0x%h, expected 0x%h", q, count, charge, done_gain[q], expected_ratio(count, charge)));
+    check(done_gain[q] == expected_gain(count, charge),
+          $sformatf("quadrant %0d: %0d / %0d gave 0x%h, expected 0x%h", q, count, charge, done_gain[q], expected_gain(count, charge)));
     check(done_cycle[q] - start == 12, $sformatf("latency %0d cycles", done_cycle[q] - start));
   endtask
 
@@ -147,7 +154,7 @@
     wait_done(4);
     for (int q = 0; q < 4; q++) begin
       check(done_cycle[q] - start == 12 + 9 * q, $sformatf("queued quadrant %0d after %0d cycles", q, done_cycle[q] - start));
-      check(done_gain[q] == expected_ratio(26'(1000 * (q + 1)), 26'd999), $sformatf("queued quadrant %0d ratio", q));
+      check(done_gain[q] == expected_gain(26'(1000 * (q + 1)), 26'd999), $sformatf("queued quadrant %0d ratio", q));
     end
 
     // arrival order wins over quadrant number
diff -ruN a/tb/unit/top_config_tb.sv b/tb/unit/top_config_tb.sv
--- a/tb/unit/top_config_tb.sv
+++ b/tb/unit/top_config_tb.sv
@@ -251,6 +251,21 @@
     end
   end
 
+  // gain_limit forced high for one cycle, a given number of cycles after pix_regs takes a STATUS
+  // write. The solver's own pulse cannot be placed on an exact cycle from the bus.
+  bit limit_armed = 1'b0;
+  int limit_delay = 0;
+
+  always @(negedge pix_clk) begin
+    if (limit_armed && u_dut.u_pix_regs.write && u_dut.u_pix_regs.reg_index == 6'h03) begin
+      limit_armed = 1'b0;
+      repeat (limit_delay) @(negedge pix_clk);
+      force u_dut.u_pix_regs.ev_gain_limit = 1'b1;
+      @(negedge pix_clk);
+      release u_dut.u_pix_regs.ev_gain_limit;
+    end
+  end
+
   // Watchdog
   initial begin
     #30ms;
@@ -411,6 +426,21 @@
              lowest_offset, highest_offset, new_frames, old_frames);
     check(distance_seen == 5'b11111, $sformatf("the COMMIT sweep met the distances -1 to 3 as %b", distance_seen));
 
+    // STATUS bit 8 written with 1 in the cycle in which gain_limit sets it, and in the cycle before
+    for (int delay = 0; delay < 2; delay++) begin
+      logic [31:0] status;
+      limit_delay = delay;
+      limit_armed = 1'b1;
+      write_word(16'h010C, 32'h0000_0100);
+      wait_bridge_idle();
+      check(!limit_armed, "the STATUS write reached pix_regs");
+      read_word(16'h010C, status);
+      check(status == 32'h0000_0100, $sformatf("STATUS reads 0x%08h with gain_limit %0d cycles after its W1C", status, delay));
+      write_word(16'h010C, 32'h0000_0100);
+      read_word(16'h010C, status);
+      check(status == 32'h0000_0000, $sformatf("STATUS reads 0x%08h once bit 8 is written alone", status));
+    end
+
     $display("top_config_tb: %0d passed, %0d failed", passed, failed);
     if (failed == 0) begin
       $display("BENCH PASS");
