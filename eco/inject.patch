diff --git a/design.json b/design.json
index e41cca8..2ab3c90 100644
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=fault +seed=4",
       "+test=loads +seed=5",
       "+test=resets +seed=6",
-      "+test=link +seed=7"
+      "+test=link +seed=7",
+      "+test=inject +seed=8"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/model/mxu_model_pkg.sv b/model/mxu_model_pkg.sv
index 64edbf6..9cafe6d 100644
--- a/model/mxu_model_pkg.sv
+++ b/model/mxu_model_pkg.sv
@@ -7,7 +7,8 @@ package mxu_model_pkg;
   localparam int DEPTH = 256;
   localparam int ACT_SRAMS = 4;
   localparam int GROUP_BEATS = TILE_CHANNELS * PIXELS;
-  localparam longint CHECK_MASK = (longint'(1) <<< 48) - 1;
+  localparam int CHECK_BITS = 48;
+  localparam longint CHECK_MASK = (longint'(1) <<< CHECK_BITS) - 1;
 
   typedef struct {
     bit window;
@@ -47,6 +48,13 @@ package mxu_model_pkg;
     return int'(value);
   endfunction
 
+  // bits of the predicted sums that a self-test pass inverts
+  function automatic longint inverted_bits(int group, bit inject, int inject_bit);
+    if (group == 0 && inject && inject_bit < CHECK_BITS)
+      return longint'(1) <<< inject_bit;
+    return 0;
+  endfunction
+
   // requantizer
   function automatic void requantize(input longint acc, input longint scale, input longint bias,
                                      input int shift, output int q, output longint residual);
@@ -62,6 +70,8 @@ package mxu_model_pkg;
 
   class mxu_result;
     layer_t layer;
+    bit inject;
+    int inject_bit;
     int steps;
     int groups;
     bit [63:0] beats [];
@@ -80,6 +90,19 @@ package mxu_model_pkg;
       return count;
     endfunction
 
+    // mismatched pixels of a group had the pass inverted another bit
+    function int mismatched_with(int group, int other_bit);
+      longint sum;
+      int count;
+      count = 0;
+      for (int p = 0; p < PIXELS; p++) begin
+        sum = predicted[group][p] ^ inverted_bits(group, inject, inject_bit) ^ inverted_bits(group, 1, other_bit);
+        if (sum != checked[group][p])
+          count++;
+      end
+      return count;
+    endfunction
+
     function int last_faulted_group();
       int last;
       last = -1;
@@ -225,7 +248,7 @@ package mxu_model_pkg;
         checked = 0;
         for (int o = 0; o < CHANNELS; o++)
           checked += (longint'(result.q[group][o][p]) <<< layer.shift) + result.residual[group][o][p];
-        result.predicted[group][p] = predicted & CHECK_MASK;
+        result.predicted[group][p] = (predicted & CHECK_MASK) ^ inverted_bits(group, result.inject, result.inject_bit);
         result.checked[group][p] = checked & CHECK_MASK;
         if (result.predicted[group][p] != result.checked[group][p])
           result.mismatched[group]++;
@@ -242,10 +265,13 @@ package mxu_model_pkg;
       end
     endfunction
 
-    function mxu_result compute(layer_t layer);
+    // a self-test pass inverts one bit of every predicted sum of group 0
+    function mxu_result compute(layer_t layer, bit inject = 0, int inject_bit = 0);
       mxu_result result;
       result = new();
       result.layer = layer;
+      result.inject = inject;
+      result.inject_bit = inject_bit;
       result.steps = layer_steps(layer);
       result.groups = layer_groups(layer);
       result.beats = new[result.groups * GROUP_BEATS];
diff --git a/rtl/mxu.sv b/rtl/mxu.sv
index 174b6c6..482f805 100644
--- a/rtl/mxu.sv
+++ b/rtl/mxu.sv
@@ -56,6 +56,8 @@ module mxu
   logic [10:0] cfg_width;
   logic [10:0] cfg_height;
   logic [SHIFT_WIDTH-1:0] cfg_shift;
+  logic cfg_inject;
+  logic [5:0] cfg_inject_bit;
 
   // stall replicas
   logic [TILES-1:0] stall_tile;
@@ -203,6 +205,8 @@ module mxu
     .cfg_width         (cfg_width),
     .cfg_height        (cfg_height),
     .cfg_shift         (cfg_shift),
+    .cfg_inject        (cfg_inject),
+    .cfg_inject_bit    (cfg_inject_bit),
     .busy              (busy),
     .pass_done         (pass_done),
     .fault_valid       (fault_valid),
@@ -1088,7 +1092,10 @@ module mxu
     .core_rst_n     (core_rst_sync_n),
     .scan_en        (scan_en),
     .stall          (stall_check),
+    .start          (start),
     .cfg_shift      (cfg_shift),
+    .cfg_inject     (cfg_inject),
+    .cfg_inject_bit (cfg_inject_bit),
     .drain_valid    (drain_valid[0]),
     .drain_q        (drain_q),
     .drain_residual (drain_residual),
diff --git a/rtl/mxu_checker.sv b/rtl/mxu_checker.sv
index 1be2139..1c0cf39 100644
--- a/rtl/mxu_checker.sv
+++ b/rtl/mxu_checker.sv
@@ -5,7 +5,10 @@ module mxu_checker
   input  logic                          core_rst_n,
   input  logic                          scan_en,
   input  logic                          stall,
+  input  logic                          start,
   input  logic [SHIFT_WIDTH-1:0]        cfg_shift,
+  input  logic                          cfg_inject,
+  input  logic [5:0]                    cfg_inject_bit,
   input  logic                          drain_valid,
   input  logic [TILES*ACT_WIDTH-1:0]    drain_q,
   input  logic [TILES*Z_WIDTH-1:0]      drain_residual,
@@ -48,6 +51,8 @@ module mxu_checker
   logic [CHECK_WIDTH-1:0] q_shifted;
   logic signed [RESIDUAL_WIDTH-1:0] residual;
 
+  logic test_group;
+  logic [CHECK_WIDTH-1:0] inject_mask;
   logic expected_clk;
   logic [CHECK_WIDTH-1:0] expected;
   logic [GROUP_WIDTH-1:0] expected_group;
@@ -162,8 +167,26 @@ module mxu_checker
     .gated_clk   (expected_clk)
   );
 
+  // self-test: one bit of every predicted sum of the pass's first group inverted
+  // the first group ends with the release of the queue head, on the edge that takes its last sum
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      test_group <= 1'b0;
+    end else if (start) begin
+      test_group <= cfg_inject;
+    end else if (head_release) begin
+      test_group <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < CHECK_WIDTH; b++) begin
+      inject_mask[b] = test_group & (cfg_inject_bit == 6'(b));
+    end
+  end
+
   always_ff @(posedge expected_clk) begin
-    expected <= head_sum[total_beat[BEAT_WIDTH-1:CHANNEL_WIDTH]*CHECK_WIDTH +: CHECK_WIDTH];
+    expected <= head_sum[total_beat[BEAT_WIDTH-1:CHANNEL_WIDTH]*CHECK_WIDTH +: CHECK_WIDTH] ^ inject_mask;
     expected_group <= head_group;
   end
 
diff --git a/rtl/mxu_host.sv b/rtl/mxu_host.sv
index 73c8464..9339348 100644
--- a/rtl/mxu_host.sv
+++ b/rtl/mxu_host.sv
@@ -30,6 +30,8 @@ module mxu_host
   output logic [10:0]               cfg_width,
   output logic [10:0]               cfg_height,
   output logic [SHIFT_WIDTH-1:0]    cfg_shift,
+  output logic                      cfg_inject,
+  output logic [5:0]                cfg_inject_bit,
   input  logic                      busy,
   input  logic                      pass_done,
   input  logic                      fault_valid,
@@ -142,6 +144,8 @@ module mxu_host
     .width                (width),
     .height               (height),
     .shift                (shift),
+    .inject               (ahb_hwdata[1]),
+    .inject_bit           (ahb_hwdata[7:2]),
     .pending              (pending),
     .core_clk             (core_clk),
     .core_rst_n           (core_rst_sync_n),
@@ -153,7 +157,9 @@ module mxu_host
     .cfg_words            (cfg_words),
     .cfg_width            (cfg_width),
     .cfg_height           (cfg_height),
-    .cfg_shift            (cfg_shift)
+    .cfg_shift            (cfg_shift),
+    .cfg_inject           (cfg_inject),
+    .cfg_inject_bit       (cfg_inject_bit)
   );
 
   // status and fault log
diff --git a/rtl/mxu_host_start.sv b/rtl/mxu_host_start.sv
index c50567d..095c681 100644
--- a/rtl/mxu_host_start.sv
+++ b/rtl/mxu_host_start.sv
@@ -8,6 +8,8 @@ module mxu_host_start (
   input  logic [10:0] width,
   input  logic [10:0] height,
   input  logic [4:0]  shift,
+  input  logic        inject,
+  input  logic [5:0]  inject_bit,
   output logic        pending,
 
   input  logic        core_clk,
@@ -20,7 +22,9 @@ module mxu_host_start (
   output logic [5:0]  cfg_words,
   output logic [10:0] cfg_width,
   output logic [10:0] cfg_height,
-  output logic [4:0]  cfg_shift
+  output logic [4:0]  cfg_shift,
+  output logic        cfg_inject,
+  output logic [5:0]  cfg_inject_bit
 );
 
   logic        request;
@@ -31,6 +35,8 @@ module mxu_host_start (
   logic [10:0] snapshot_width;
   logic [10:0] snapshot_height;
   logic [4:0]  snapshot_shift;
+  logic        snapshot_inject;
+  logic [5:0]  snapshot_inject_bit;
 
   logic        request_seen;
   logic        acknowledge;
@@ -73,6 +79,8 @@ module mxu_host_start (
     snapshot_width <= width;
     snapshot_height <= height;
     snapshot_shift <= shift;
+    snapshot_inject <= inject;
+    snapshot_inject_bit <= inject_bit;
   end
 
   // core side: accept and acknowledge
@@ -118,12 +126,16 @@ module mxu_host_start (
       cfg_width <= 11'd4;
       cfg_height <= 11'd1;
       cfg_shift <= 5'd0;
+      cfg_inject <= 1'b0;
+      cfg_inject_bit <= 6'd0;
     end else begin
       cfg_window <= snapshot_window;
       cfg_words <= snapshot_words;
       cfg_width <= snapshot_width;
       cfg_height <= snapshot_height;
       cfg_shift <= snapshot_shift;
+      cfg_inject <= snapshot_inject;
+      cfg_inject_bit <= snapshot_inject_bit;
     end
   end
 
diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
index bdb0e30..b926a7b 100644
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -286,9 +286,11 @@ module mxu_tb;
 
   // passes
 
-  function automatic pass_record new_pass(layer_t layer, bit commit);
+  function automatic pass_record new_pass(layer_t layer, bit commit, bit inject = 0, int inject_bit = 0);
     pass_record record;
     record = new(pass_number, layer);
+    record.inject = inject;
+    record.inject_bit = inject_bit;
     pass_number++;
     if (commit)
       record.commit(core.live.copy());
@@ -296,12 +298,13 @@ module mxu_tb;
     return record;
   endfunction
 
-  task automatic start_pass(input layer_t layer, input bit commit, output pass_record record);
+  task automatic start_pass(input layer_t layer, input bit commit, output pass_record record, input bit inject = 0,
+                            input int inject_bit = 0);
     bit error;
-    write_register(CTRL, 32'h1, error);
+    write_register(CTRL, control_word(1, inject, inject_bit), error);
     if (error)
       fail($sformatf("start of pass %0d answered ERROR", pass_number));
-    record = new_pass(layer, commit);
+    record = new_pass(layer, commit, inject, inject_bit);
   endtask
 
   task automatic wait_pass(pass_record record);
@@ -322,11 +325,17 @@ module mxu_tb;
       expected_fault_count = record.result.faulted_groups();
       expected_faulted = expected_fault_count != 0;
       if (expected_faulted)
-        expected_fault_group = record.result.last_faulted_group()
-                               | record.result.mismatched[record.result.last_faulted_group()] << 16;
+        expected_fault_group = fault_group_word(record.result);
     end
   endtask
 
+  // FAULT_GROUP after a pass that faulted
+  function automatic int fault_group_word(mxu_result result);
+    int group;
+    group = result.last_faulted_group();
+    return group | result.mismatched[group] << 16;
+  endfunction
+
   // STATUS, FAULT_COUNT and FAULT_GROUP once the last pass has ended
   task automatic check_status();
     poll_register(STATUS, 32'hFFFF_0007, {16'(core.passes_done), 13'd0, expected_faulted, 2'b00}, 40);
@@ -1562,6 +1571,496 @@ module mxu_tb;
       fail($sformatf("link beats in %0d out %0d", link.beats_in, link.beats_out));
   endtask
 
+  // checker self-test
+
+  function automatic bit [31:0] reserved_bits();
+    return $urandom() & 32'hFFFF_FF00;
+  endfunction
+
+  // a pass over the loaded layer, with its outcome read before the next start
+  task automatic self_test(input layer_t layer, input bit inject, input int inject_bit, output pass_record record);
+    start_pass(layer, 1, record, inject, inject_bit);
+    wait_pass(record);
+    check_status();
+  endtask
+
+  // the model's outcome, held to what the data was built for
+  function automatic void expect_outcome(pass_record record, int groups, int fault_group);
+    if (record.result.faulted_groups() != groups || (groups > 0 && fault_group_word(record.result) != fault_group))
+      fail($sformatf("bench error: pass %0d should fault %0d groups with FAULT_GROUP %h, the model gives %0d",
+                     record.number, groups, fault_group, record.result.faulted_groups()));
+  endfunction
+
+  task automatic reload_bias_sum(layer_source source);
+    load_beat_t beat;
+    beat.address = 11'h440;
+    beat.data = {208'(0), 48'(source.bias_sum())};
+    core.load_queue.push_back(beat);
+    wait_loads(200);
+  endtask
+
+  // a bias sum off by 2^b, signed so that the pixel's predicted sum differs from its checked sum in bit b alone
+  task automatic aim_bias_sum(layer_source source, layer_t layer, int inject_bit, int pixel);
+    mxu_model model;
+    mxu_result clean;
+    longint error;
+    model = core.live.copy();
+    source.bias_sum_error = 0;
+    model.bias_sum = source.bias_sum();
+    clean = model.compute(layer);
+    error = longint'(1) <<< inject_bit;
+    if ((clean.predicted[0][pixel] >> inject_bit) & 1)
+      error = -error;
+    source.bias_sum_error = error;
+    reload_bias_sum(source);
+  endtask
+
+  // a self-test pass over group 0 with a planted difference of 2^b, which only the inverted bit b cancels
+  task automatic aimed_test(input layer_source source, input layer_t layer, input int inject_bit, input int pixel,
+                            output int mismatched);
+    pass_record record;
+    int other;
+    aim_bias_sum(source, layer, inject_bit, pixel);
+    self_test(layer, 1, inject_bit, record);
+    mismatched = record.result.mismatched[0];
+    if (record.result.predicted[0][pixel] != record.result.checked[0][pixel])
+      fail($sformatf("bench error: bit %0d should cancel the planted difference in pixel %0d", inject_bit, pixel));
+    for (other = 0; other < 64; other++)
+      if (other != inject_bit && record.result.mismatched_with(0, other) == mismatched)
+        fail($sformatf("bench error: the planted difference gives %0d mismatched pixels for bits %0d and %0d",
+                       mismatched, inject_bit, other));
+  endtask
+
+  // a second start written during a pass, with the first pass's outcome read while the second start waits
+  task automatic queued_start(layer_t layer, bit first_inject, int first_bit, bit second_inject, int second_bit);
+    pass_record first;
+    pass_record second;
+    int count;
+    int group;
+
+    start_pass(layer, 1, first, first_inject, first_bit);
+    wait_taken(first, 1);
+    start_pass(layer, 1, second, second_inject, second_bit);
+    expect_write(CTRL, control_word(1, !second_inject, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
+    expect_read(STATUS, 32'h3, 32'h3);
+
+    // group 0 checked and its status on the fabric side, 4 core and 12 fabric cycles later
+    count = first.result.faulted_groups();
+    group = count != 0 ? fault_group_word(first.result) : expected_fault_group;
+    wait_taken(first, GROUP_BEATS);
+    wait_fab(16);
+    expect_read(STATUS, 32'h7, {29'd0, count != 0, 2'b11});
+    expect_read(FAULT_COUNT, 32'hFFFF, 32'(count));
+    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'(group));
+    if (first.done())
+      fail($sformatf("bench error: pass %0d ended before its outcome was read", first.number));
+
+    // the acceptance clears the outcome at least K cycles before the first beat
+    wait_taken(second, 1);
+    expect_read(STATUS, 32'h7, 32'h1);
+    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
+    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'(group));
+    wait_pass(first);
+    wait_pass(second);
+    check_status();
+  endtask
+
+  // STATUS read in every transfer from a START write until PASSES has counted each pass started here, a
+  // second start being written once the first pass gives its first beat
+  // the fabric period is 15/8 of the core period, so the number of the edge that samples the write, modulo 8,
+  // sets where the write falls in the core cycle
+  task automatic watched_passes(input layer_t layer, input int count, input bit inject [2], input int inject_bit [2],
+                                input int phase, output pass_record records [2]);
+    transfer_t writes [$];
+    transfer_t transfers [$];
+    int first_beat [2] = '{-1, -1};
+    int ended;
+    int judged;
+    int issued;
+    int written;
+    int counted;
+    int base;
+    int start;
+    int limit;
+    bit stop;
+    bit shown;
+    bit fell;
+    bit behind_write;
+    bit finished;
+    transfer_t transfer;
+    bit [31:0] status;
+    int passes;
+    int latest;
+
+    ended = 0;
+    finished = 0;
+    judged = 0;
+    written = 0;
+    counted = 0;
+    stop = 0;
+    shown = 0;
+    fell = 0;
+    behind_write = 0;
+    while ((ahb.fab_cycle + 2) % 8 != phase)
+      wait_fab(1);
+    base = core.passes_done;
+    start = core.cycle;
+    limit = count * (8 * layer_groups(layer) * GROUP_BEATS * layer_steps(layer) + 4000);
+    records[0] = new_pass(layer, 1, inject[0], inject_bit[0]);
+    writes.push_back(new_transfer(1, CTRL, control_word(1, inject[0], inject_bit[0])));
+    issued = 1;
+
+    fork
+      begin
+        ahb.watch(STATUS, writes, transfers, ended, stop);
+        finished = 1;
+      end
+      while (!finished || judged < ended) begin
+        @(negedge fab_clk);
+        for (int i = 0; i < issued; i++)
+          if (first_beat[i] < 0 && records[i].first_cycle >= 0)
+            first_beat[i] = ahb.fab_cycle;
+
+        // the start behind the first pass
+        if (issued < count && records[0].first_cycle >= 0) begin
+          if (records[0].done())
+            fail($sformatf("bench error: pass %0d ended before the start behind it was written", records[0].number));
+          records[issued] = new_pass(layer, 1, inject[issued], inject_bit[issued]);
+          writes.push_back(new_transfer(1, CTRL, control_word(1, inject[issued], inject_bit[issued])));
+          issued++;
+        end
+
+        // every transfer that has ended, in order
+        while (judged < ended) begin
+          transfer = transfers[judged];
+          judged++;
+          if (transfer.write) begin
+            if (transfer.error)
+              fail($sformatf("START write sampled at fabric edge %0d answered ERROR", transfer.sampled));
+            written++;
+            shown = 0;
+            fell = 0;
+            behind_write = 1;
+            continue;
+          end
+          if (transfer.error) begin
+            fail($sformatf("STATUS read sampled at fabric edge %0d answered ERROR", transfer.sampled));
+            continue;
+          end
+          status = transfer.data;
+          latest = written - 1;
+          passes = int'(16'(status[31:16] - base));
+          if (passes < counted || passes > counted + 1 || passes > written)
+            fail($sformatf("STATUS %h at fabric edge %0d: PASSES counts %0d of %0d starts, %0d before", status,
+                           transfer.sampled, passes, written, counted));
+          counted = passes;
+          if (counted < written && !status[0])
+            fail($sformatf("STATUS %h at fabric edge %0d: BUSY low with %0d of %0d passes ended", status,
+                           transfer.sampled, counted, written));
+
+          // a read shows the accepted pass once PASSES counts every earlier pass and FAULTED, which the acceptance
+          // clears, reads 0, or once PASSES counts the pass itself. The read right behind the write never shows it.
+          if (counted > latest || (counted == latest && !status[2] && !behind_write))
+            shown = 1;
+          if (!status[1]) begin
+            if (!shown)
+              fail($sformatf("STATUS %h at fabric edge %0d: PENDING low before STATUS shows the accepted pass", status,
+                             transfer.sampled));
+            fell = 1;
+          end else if (fell) begin
+            fail($sformatf("STATUS %h at fabric edge %0d: PENDING high again with no START write", status,
+                           transfer.sampled));
+          end else if (first_beat[latest] >= 0 && transfer.sampled > first_beat[latest] + 12) begin
+            fail($sformatf("STATUS %h at fabric edge %0d: PENDING high %0d fabric cycles after the first beat", status,
+                           transfer.sampled, transfer.sampled - first_beat[latest]));
+          end
+          behind_write = 0;
+        end
+
+        if (counted == count)
+          stop = 1;
+        if (!stop && core.cycle - start > limit) begin
+          fail($sformatf("STATUS counted %0d of %0d passes after %0d core cycles", counted, count, limit));
+          stop = 1;
+        end
+      end
+    join
+
+    for (int i = 0; i < issued; i++)
+      wait_pass(records[i]);
+    check_status();
+  endtask
+  task automatic reset_after(bit core_reset, realtime delay);
+    #(delay);
+    if (core_reset) begin
+      core_rst_n = 0;
+      core_fall = $realtime;
+    end else begin
+      fab_rst_n = 0;
+      fab_fall = $realtime;
+    end
+    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
+    #0.01;
+    if (core_reset) begin
+      core_rst_n = 1;
+      core_rise = $realtime;
+    end else begin
+      fab_rst_n = 1;
+      fab_rise = $realtime;
+    end
+  endtask
+
+  // one reset pin falls in each core cycle from before a self-test start write to beyond its acceptance
+  // the pass then runs with its own fields or not at all, and the plain start behind it must not fault
+  task automatic reset_in_start(input bit core_reset, input layer_source source, input layer_t layer,
+                                input int minimum, output int offsets, output int last_discarded);
+    pass_record record;
+    pass_record plain;
+    bit error;
+    int inject_bit;
+    int refused;
+    int discarded;
+    int ran;
+    int run_length;
+    string pin;
+
+    pin = core_reset ? "core_rst_n" : "fab_rst_n";
+    refused = 0;
+    discarded = 0;
+    ran = 0;
+    run_length = 0;
+    last_discarded = -1;
+    for (offsets = 0; offsets < 160; offsets++) begin
+      if (offsets >= minimum && (core_reset || run_length >= 4))
+        break;
+      inject_bit = random_range(0, CHECK_BITS - 1);
+      configure(layer);
+      record = new_pass(layer, 1, 1, inject_bit);
+
+      // the address phase is sampled 3.5 fabric cycles after this edge
+      @(negedge fab_clk);
+      fork
+        begin
+          wait_fab(2);
+          write_register(CTRL, control_word(1, 1, inject_bit), error);
+        end
+        reset_after(core_reset, (offsets + $urandom_range(1, 999) * 0.001) * period_ns);
+      join
+      refused += error;
+
+      if (core_reset) begin
+        after_core_reset();
+        access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
+        expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
+        expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);
+        if (core.passes.size() != 0)
+          fail("bench error: a pass record outlived a core reset");
+        reload_bias_sum(source);
+        wait_core(300);
+      end else begin
+        access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
+        for (int i = 0; i < 400 && record.first_cycle < 0; i++)
+          wait_core(1);
+        if (record.first_cycle >= 0) begin
+          if (error)
+            fail($sformatf("a self-test start answered ERROR ran, %s fell at offset %0d", pin, offsets));
+          ran++;
+          run_length++;
+          wait_pass(record);
+          expect_outcome(record, 1, PIXELS << 16);
+        end else if (core.passes.size() == 1 && core.passes[0] == record) begin
+          void'(core.passes.pop_front());
+          discarded += !error;
+          run_length = 0;
+          last_discarded = offsets;
+        end else begin
+          fail("bench error: unexpected pass queue");
+        end
+        check_status();
+      end
+
+      // no injection left behind for a later start
+      configure(layer);
+      start_pass(layer, 1, plain, 0, random_range(0, 63));
+      wait_pass(plain);
+      check_status();
+    end
+    if (!core_reset && run_length < 4)
+      fail($sformatf("no self-test pass ran with %s falling up to %0d core cycles after the start write", pin,
+                     offsets));
+    $display("%s in a self-test start: %0d offsets, %0d starts refused, %0d discarded, %0d ran, last discarded at %0d",
+             pin, offsets, refused, discarded, ran, last_discarded);
+  endtask
+
+  task automatic test_inject();
+    layer_source source;
+    layer_source planted;
+    pass_record record;
+    pass_record first;
+    pass_record second;
+    pass_record watched [2];
+    layer_t walk;
+    layer_t aimed;
+    layer_t long_layer;
+    layer_t illegal [2];
+    int inject_bit;
+    int group;
+    int core_offsets;
+    int fab_offsets;
+    int boundary;
+    int unused;
+    int mismatched;
+    int outcomes [PIXELS + 1];
+    string counts;
+
+    // a real mismatch in one pixel of a later group is still logged and signalled, once with back-pressure
+    for (int i = 0; i < 2; i++) begin
+      planted = new_source(0, 4, 16, 1, 22);
+      group = random_range(1, 3);
+      for (int x = 0; x < 16; x++)
+        planted.set_activation(0, x, 3, 0);
+      planted.set_activation(0, PIXELS * group + random_range(0, PIXELS - 1), 3, random_range(1, 127));
+      planted.weight_sum_error_step = 3;
+      planted.weight_sum_error = random_range(1, 5000);
+      load_source(planted);
+      configure(planted.layer);
+      core.ready_mode = 2 * i;
+      core.ready_percent = 60;
+      self_test(planted.layer, 1, random_range(0, CHECK_BITS - 1), record);
+      core.ready_mode = 0;
+      expect_outcome(record, 2, 1 << 16 | group);
+    end
+
+    // walk of INJECT_BIT over every compare bit and one value above, a new image each pass, STATUS read in every
+    // transfer of the first eight passes, each at another place in the core cycle
+    source = new_source(0, 4, 16, 2, 22);
+    load_source(source);
+    long_layer = source.layer;
+    walk = '{window: 0, words: 4, width: 8, height: 1, shift: 22};
+    configure(walk);
+    for (int b = 0; b <= CHECK_BITS; b++) begin
+      inject_bit = b < CHECK_BITS ? b : random_range(CHECK_BITS, 63);
+      source.randomize_image();
+      source.add_image_beats(core.load_queue, 0, layer_groups(walk) * walk.words);
+      wait_loads(200);
+      if (b < 8) begin
+        watched_passes(walk, 1, '{1, 0}, '{inject_bit, 0}, b, watched);
+        record = watched[0];
+      end else begin
+        self_test(walk, 1, inject_bit, record);
+      end
+      expect_outcome(record, b < CHECK_BITS, PIXELS << 16);
+    end
+
+    // aimed walk, in which only the specified bit leaves fewer than P pixels mismatched
+    aimed = '{window: 0, words: 4, width: 4, height: 1, shift: 22};
+    configure(aimed);
+    foreach (outcomes[i])
+      outcomes[i] = 0;
+    counts = "";
+    for (int b = 0; b < CHECK_BITS; b++) begin
+      source.randomize_image();
+      source.add_image_beats(core.load_queue, 0, aimed.words);
+      wait_loads(200);
+      aimed_test(source, aimed, b, b % PIXELS, mismatched);
+      outcomes[mismatched]++;
+    end
+    source.bias_sum_error = 0;
+    reload_bias_sum(source);
+    configure(walk);
+    foreach (outcomes[i])
+      counts = {counts, $sformatf(" %0d", outcomes[i])};
+    $display("aimed walk: passes with 0 to %0d pixels mismatched:%s", PIXELS, counts);
+
+    // the next start without INJECT has no fault, and STATUS is read in every transfer of that pass
+    self_test(walk, 1, random_range(0, CHECK_BITS - 1), record);
+    watched_passes(walk, 1, '{0, 0}, '{random_range(0, 63), 0}, random_range(0, 7), watched);
+    expect_outcome(watched[0], 0, 0);
+
+    // and in every transfer across a plain start queued behind a self-test pass, at each place in the core cycle
+    for (int phase = 0; phase < 8; phase++) begin
+      watched_passes(walk, 2, '{1, 0}, '{random_range(0, CHECK_BITS - 1), random_range(0, 63)}, phase, watched);
+      expect_outcome(watched[0], 1, PIXELS << 16);
+      expect_outcome(watched[1], 0, 0);
+    end
+
+    // INJECT without START stores nothing, idle or during a pass
+    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 0);
+    expect_read(STATUS, 32'h3, 32'h0);
+    self_test(walk, 0, random_range(0, 63), record);
+    configure(long_layer);
+    start_pass(long_layer, 1, first);
+    wait_taken(first, 1);
+    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 0);
+    expect_read(STATUS, 32'h3, 32'h1);
+    wait_pass(first);
+    check_status();
+    self_test(long_layer, 0, random_range(0, 63), record);
+    expect_outcome(record, 0, 0);
+
+    // a CTRL write refused behind a pending start stores nothing
+    start_pass(long_layer, 1, first);
+    wait_taken(first, 1);
+    start_pass(long_layer, 1, second, 0, random_range(0, 63));
+    expect_write(CTRL, control_word(1, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
+    expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
+    expect_read(STATUS, 32'h3, 32'h3);
+    wait_pass(first);
+    wait_pass(second);
+    check_status();
+    expect_outcome(second, 0, 0);
+
+    // and one refused for an illegal configuration
+    illegal[0] = '{window: 0, words: 3, width: 4, height: 1, shift: 22};
+    illegal[1] = '{window: 0, words: 4, width: 6, height: 1, shift: 22};
+    foreach (illegal[i]) begin
+      configure(illegal[i]);
+      expect_write(CTRL, control_word(1, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
+      expect_write(CTRL, control_word(0, 1, random_range(0, CHECK_BITS - 1)) | reserved_bits(), 1);
+      expect_read(STATUS, 32'h3, 32'h0);
+    end
+    configure(walk);
+    self_test(walk, 0, random_range(0, 63), record);
+    expect_outcome(record, 0, 0);
+
+    // a start queued behind a pass carries its own INJECT and INJECT_BIT
+    configure(long_layer);
+    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 0, random_range(0, 63));
+    queued_start(long_layer, 0, random_range(0, 63), 1, random_range(0, CHECK_BITS - 1));
+    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 1, random_range(CHECK_BITS, 63));
+    queued_start(long_layer, 1, random_range(CHECK_BITS, 63), 1, random_range(0, CHECK_BITS - 1));
+    queued_start(long_layer, 1, random_range(0, CHECK_BITS - 1), 1, random_range(0, CHECK_BITS - 1));
+
+    // a fabric reset in mid-pass leaves the self-test pass running on its own copy
+    start_pass(long_layer, 1, record, 1, random_range(0, CHECK_BITS - 1));
+    wait_taken(record, 2);
+    pulse_resets(0, 1, 0, FAB_RESET_CYCLES);
+    access_after_reset(CFG_WIDTH, 32'h7FF, 32'h4, 3);
+    wait_pass(record);
+    check_status();
+    configure(long_layer);
+    self_test(long_layer, 0, random_range(0, 63), record);
+
+    // a core reset after the injected fault ends the pass and clears the log
+    start_pass(long_layer, 1, record, 1, random_range(0, CHECK_BITS - 1));
+    wait_taken(record, GROUP_BEATS + 4);
+    pulse_resets(1, 0, CORE_RESET_CYCLES, 0);
+    after_core_reset();
+    access_after_reset(STATUS, 32'hFFFF_0007, 32'h0, 20);
+    expect_read(FAULT_COUNT, 32'hFFFF, 32'h0);
+    expect_read(FAULT_GROUP, 32'h7_FFFF, 32'h0);
+    reload_bias_sum(source);
+    wait_core(300);
+    self_test(long_layer, 0, random_range(0, 63), record);
+
+    // each reset pin alone across the start transfer, the core's sweep reaching past the last discarded start
+    reset_in_start(1, source, walk, 48, core_offsets, unused);
+    reset_in_start(0, source, walk, 48, fab_offsets, boundary);
+    if (boundary < 0 || boundary + 4 > core_offsets)
+      fail($sformatf("bench error: the core reset sweep of %0d offsets does not pass the last discarded start at %0d",
+                     core_offsets, boundary));
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -1576,6 +2075,7 @@ module mxu_tb;
       "loads": test_loads();
       "resets": test_resets();
       "link": test_link();
+      "inject": test_inject();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_core(50);
diff --git a/tb/mxu_tb_ahb.sv b/tb/mxu_tb_ahb.sv
index 741cd0b..f22b2d1 100644
--- a/tb/mxu_tb_ahb.sv
+++ b/tb/mxu_tb_ahb.sv
@@ -199,6 +199,80 @@ module mxu_tb_ahb
     end
   endtask
 
+  // a read of one address in every transfer, each queued write going ahead of the next read, until stop is
+  // set and the last data phase has ended
+  task automatic watch(input bit [11:0] read_address, ref transfer_t writes [$], ref transfer_t transfers [$],
+                       ref int ended, ref bit stop);
+    int address_index;
+    int data_index;
+    bit error_cycle;
+    address_index = -1;
+    data_index = -1;
+    error_cycle = 0;
+    forever begin
+      @(negedge fab_clk);
+
+      // response of the data phase in this cycle
+      if (data_index >= 0) begin
+        if (transfers[data_index].write)
+          hwdata = transfers[data_index].data;
+        if (hreadyout === 1'b1 && hresp === 1'b0 && !error_cycle) begin
+          transfers[data_index].error = 0;
+          if (!transfers[data_index].write) begin
+            transfers[data_index].data = hrdata;
+            if ($isunknown(hrdata))
+              fail($sformatf("read of %h returns %h", transfers[data_index].address, hrdata));
+          end
+          ended++;
+        end else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_cycle) begin
+          transfers[data_index].error = 1;
+          error_cycle = 1;
+        end else if (hreadyout === 1'b1 && hresp === 1'b1 && error_cycle) begin
+          error_cycle = 0;
+          ended++;
+        end else begin
+          fail($sformatf("transfer to %h: hreadyout %b hresp %b, error cycle %b", transfers[data_index].address,
+                         hreadyout, hresp, error_cycle));
+          error_cycle = 0;
+          ended++;
+        end
+      end
+
+      // next address phase
+      if (address_index < 0) begin
+        if (writes.size() > 0) begin
+          transfers.push_back(writes.pop_front());
+          address_index = transfers.size() - 1;
+        end else if (!stop) begin
+          transfers.push_back('{write: 0, address: read_address, data: 0, error: 0, sampled: -1});
+          address_index = transfers.size() - 1;
+        end
+        if (address_index >= 0) begin
+          hsel = 1;
+          haddr = transfers[address_index].address;
+          htrans = 2'b10;
+          hwrite = transfers[address_index].write;
+          hsize = 3'd2;
+        end else begin
+          hsel = 0;
+          htrans = 2'b00;
+        end
+      end
+
+      // the edge ahead samples the address phase and ends the data phase when the slave is ready
+      if (hreadyout === 1'b1) begin
+        data_index = address_index;
+        address_index = -1;
+        if (data_index >= 0) begin
+          transfers[data_index].sampled = fab_cycle + 1;
+          accesses++;
+        end else begin
+          break;
+        end
+      end
+    end
+  endtask
+
   // an idle transfer to the selected slave
   task automatic idle_selected();
     @(negedge fab_clk);
diff --git a/tb/mxu_tb_pkg.sv b/tb/mxu_tb_pkg.sv
index 738852f..67f40ed 100644
--- a/tb/mxu_tb_pkg.sv
+++ b/tb/mxu_tb_pkg.sv
@@ -28,6 +28,11 @@ package mxu_tb_pkg;
   localparam bit [11:0] CFG_SHIFT = 12'h030;
   localparam bit [31:0] ID_VALUE = 32'h484D_5855;
 
+  // CTRL fields
+  function automatic bit [31:0] control_word(bit start, bit inject, int inject_bit);
+    return {24'(0), 6'(inject_bit), inject, start};
+  endfunction
+
   function automatic int random_range(int low, int high);
     return low + int'($urandom_range(high - low));
   endfunction
@@ -192,6 +197,8 @@ package mxu_tb_pkg;
   class pass_record;
     int number;
     layer_t layer;
+    bit inject;
+    int inject_bit;
     mxu_result result;
     bit optional;
     bit capture;
@@ -212,7 +219,7 @@ package mxu_tb_pkg;
     endfunction
 
     function void commit(mxu_model model);
-      result = model.compute(layer);
+      result = model.compute(layer, inject, inject_bit);
     endfunction
 
     function bit done();
