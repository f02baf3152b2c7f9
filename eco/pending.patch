diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=resets +seed=6",
       "+test=link +seed=7",
       "+test=inject +seed=8",
-      "+test=crossings +seed=9"
+      "+test=crossings +seed=9",
+      "+test=pending +seed=10"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/model/mxu_model_pkg.sv b/model/mxu_model_pkg.sv
--- a/model/mxu_model_pkg.sv
+++ b/model/mxu_model_pkg.sv
@@ -118,6 +118,23 @@
     return fab_edges_at_change + STATUS_LATENCY;
   endfunction
 
+  // core edge at which an accepted pass's fields change, from its acceptance edge
+  function automatic int accept_fields_edge(int accept_edge);
+    return accept_edge + 1;
+  endfunction
+
+  // PENDING falls with the first copy that shows the accepted pass's fields, so it is bound like them, from the count
+  // of fabric edges up to edge A+1
+  function automatic int pending_low_edge(int fab_edges_at_fields);
+    return shown_edge(fab_edges_at_fields);
+  endfunction
+
+  // either reset clears PENDING from the first fabric edge at which it holds the start handshake, from the count of
+  // fabric edges up to the pin's fall
+  function automatic int pending_reset_edge(int fab_edges_at_fall);
+    return reset_first_edge(fab_edges_at_fall);
+  endfunction
+
   // a read sampled at or before the change's edge shows an earlier value
   function automatic bit read_before(realtime sampled, realtime change);
     return sampled <= change;
diff -ruN a/rtl/mxu_host.sv b/rtl/mxu_host.sv
--- a/rtl/mxu_host.sv
+++ b/rtl/mxu_host.sv
@@ -65,6 +65,7 @@
 
   logic                   pending;
   logic                   report_pending;
+  logic                   report_copied;
   logic                   status_busy;
   logic                   status_faulted;
   logic [15:0]            status_passes;
@@ -146,12 +147,12 @@
     .shift                (shift),
     .inject               (ahb_hwdata[1]),
     .inject_bit           (ahb_hwdata[7:2]),
+    .report_copied        (report_copied),
     .pending              (pending),
     .core_clk             (core_clk),
     .core_rst_n           (core_rst_sync_n),
     .core_handshake_rst_n (core_handshake_rst_n),
     .start_ready          (start_ready),
-    .report_pending       (report_pending),
     .start                (start),
     .cfg_window           (cfg_window),
     .cfg_words            (cfg_words),
@@ -175,6 +176,7 @@
     .fault_group          (fault_group),
     .fault_pixels         (fault_pixels),
     .report_pending       (report_pending),
+    .report_copied        (report_copied),
     .fab_clk              (fab_clk),
     .fab_core_rst_n       (core_rst_in_fab_n),
     .fab_handshake_rst_n  (fab_handshake_rst_n),
diff -ruN a/rtl/mxu_host_start.sv b/rtl/mxu_host_start.sv
--- a/rtl/mxu_host_start.sv
+++ b/rtl/mxu_host_start.sv
@@ -10,13 +10,13 @@
   input  logic [4:0]  shift,
   input  logic        inject,
   input  logic [5:0]  inject_bit,
+  input  logic        report_copied,
   output logic        pending,
 
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        core_handshake_rst_n,
   input  logic        start_ready,
-  input  logic        report_pending,
   output logic        start,
   output logic        cfg_window,
   output logic [5:0]  cfg_words,
@@ -29,6 +29,7 @@
 
   logic        request;
   logic        acknowledge_seen;
+  logic        report_wait;
   logic        snapshot_clk;
   logic        snapshot_window;
   logic [5:0]  snapshot_words;
@@ -55,8 +56,21 @@
     end
   end
 
-  // pending from the start write until the core has acknowledged and reported the accepted pass
-  assign pending = request | acknowledge_seen | start_write;
+  // fabric side: set by the start write, and cleared at the edge at which the status copy first shows
+  // the accepted pass; either reset clears it
+  always_ff @(posedge fab_clk) begin
+    if (!fab_handshake_rst_n) begin
+      report_wait <= 1'b0;
+    end else if (start_write) begin
+      report_wait <= 1'b1;
+    end else if (report_copied) begin
+      report_wait <= 1'b0;
+    end
+  end
+
+  // pending from the start write until the start handshake is idle again on the fabric side and the
+  // status copy shows the accepted pass, whichever is later
+  assign pending = request | acknowledge_seen | start_write | report_wait;
 
   mxu_sync u_acknowledge_sync (
     .clk   (fab_clk),
@@ -94,7 +108,7 @@
   // the reset term keeps the copy from loading at the first edge of a fabric reset
   assign accept = request_seen & ~acknowledge & start_ready & core_handshake_rst_n;
 
-  // the acknowledge stays high until the status crossing has carried the accepted pass
+  // a four-phase handshake: the acknowledge falls once the request has fallen
   always_ff @(posedge core_clk) begin
     if (!core_handshake_rst_n) begin
       acknowledge <= 1'b0;
@@ -103,7 +117,7 @@
       start <= accept;
       if (accept) begin
         acknowledge <= 1'b1;
-      end else if (!request_seen && !report_pending) begin
+      end else if (!request_seen) begin
         acknowledge <= 1'b0;
       end
     end
diff -ruN a/rtl/mxu_host_status.sv b/rtl/mxu_host_status.sv
--- a/rtl/mxu_host_status.sv
+++ b/rtl/mxu_host_status.sv
@@ -12,6 +12,7 @@
   input  logic [GROUP_WIDTH-1:0] fault_group,
   input  logic [2:0]             fault_pixels,
   output logic                   report_pending,
+  output logic                   report_copied,
 
   input  logic                   fab_clk,
   input  logic                   fab_core_rst_n,
@@ -46,6 +47,7 @@
   logic                    snapshot_load;
   logic                    snapshot_clk;
   logic [STATUS_WIDTH-1:0] snapshot;
+  logic                    snapshot_report;
 
   logic                    status_request_seen;
   logic                    status_acknowledge;
@@ -172,6 +174,16 @@
     snapshot <= {running | busy, faulted, passes, fault_count, last_group, last_pixels};
   end
 
+  // marks the snapshot that shows an accepted pass: report_pending as the snapshot edge samples it. The
+  // accepted pass's fields change one edge after the acceptance, as report_pending rises, so a snapshot
+  // of that edge still shows the pass before and is not marked. An enable register on the free-running
+  // clock, held with the snapshot and, like it, not reset.
+  always_ff @(posedge core_clk) begin
+    if (snapshot_load) begin
+      snapshot_report <= report_pending;
+    end
+  end
+
   // fabric side of the status handshake
   mxu_sync u_status_request_sync (
     .clk   (fab_clk),
@@ -198,6 +210,9 @@
     .gated_clk   (copy_clk)
   );
 
+  // the copy that loads at this edge shows the accepted pass
+  assign report_copied = status_request_seen & ~status_acknowledge & fab_handshake_rst_n & snapshot_report;
+
   always_ff @(posedge copy_clk) begin
     if (!fab_core_rst_n) begin
       {status_busy, status_faulted, status_passes, status_fault_count, status_fault_group, status_fault_pixels} <= '0;
diff -ruN a/tb/mxu_tb.sv b/tb/mxu_tb.sv
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -38,6 +38,10 @@
   realtime fab_fall = 0;
   realtime fab_rise = 0;
 
+  // the pending sweep moves the core clock against the fabric clock by stretching one low phase, because at a fixed
+  // ratio of the periods a START write meets the core clock at only a few phases
+  realtime core_stretch = 0;
+
   logic core_clk = 0;
   logic fab_clk = 0;
   logic core_rst_n = 0;
@@ -189,6 +193,10 @@
     edge_time = 0;
     forever begin
       edge_time += period_ns / 2.0;
+      if (!core_clk) begin
+        edge_time += core_stretch;
+        core_stretch = 0;
+      end
       #(edge_time - $realtime);
       core_clk = ~core_clk;
     end
@@ -1192,14 +1200,16 @@
     started = $realtime;
     start_pass(layer, 1, records[0]);
 
-    // each group's words take the next image once the group's first beat shows they are read
+    // each group's words take the next image once the group's first beat shows they are read, and each start is
+    // written in the first transfer after a read that shows PENDING low for the start ahead of it
     for (int p = 0; p < 4; p++) begin
-      if (p < 3)
+      if (p < 3) begin
         for (int g = 0; g < groups; g++)
           core.load_hooks.push_back('{pass_number: records[p].number, group: g, whole: 0, source: sources[p + 1]});
+        start_behind_pending(layer, p % 2 == 0, records[p + 1]);
+      end
       wait_taken(records[p], 1);
       if (p < 3) begin
-        start_pass(layer, 0, records[p + 1]);
         while (core.load_hooks.size() > 0 || core.load_queue.size() > 0 || core.offered)
           wait_core(1);
         records[p + 1].commit(core.live.copy());
@@ -1224,6 +1234,298 @@
     $display("FIGURE workload_end_ns %0.1f", records[3].last_cycle * period_ns);
   endtask
 
+  // START in the first transfer after a read that shows PENDING low
+
+  task automatic start_behind_pending(input layer_t layer, input bit pipelined, output pass_record record);
+    transfer_t writes [$];
+    transfer_t transfers [$];
+    int ended;
+    bit stop;
+    int start_index;
+    stop = 0;
+    ended = 0;
+    ahb.watch_pending(32'h1, pipelined, 1, 0, 1, writes, transfers, ended, stop, start_index);
+    if (start_index < 0 || transfers[start_index].error)
+      fail("START written in the first transfer after a read that shows PENDING low answered ERROR");
+    record = new_pass(layer, 0);
+  endtask
+
+  // PENDING against the acceptance
+
+  typedef struct {
+    bit timed;
+    real write_lead;
+    int fall_edge;
+    int accept_edge;
+    real from_fields;
+    real from_accept;
+    real copy_from_fields;
+  } pending_fall_t;
+
+  // the fall of PENDING behind one START write, from STATUS read in every transfer: edge A from the status model, the
+  // fall at the first read that shows PENDING low, and the copy of the accepted pass at the first read that shows
+  // FAULTED clear, since the pass ahead of it faulted
+  function automatic pending_fall_t pending_fall(int episode, ref transfer_t transfers [$]);
+    pending_fall_t fall;
+    realtime accept;
+    realtime fields;
+    realtime written;
+    realtime moment;
+    int previous;
+    bit faulted_seen;
+    bit copy_seen;
+    fall.timed = 0;
+    fall.copy_from_fields = -1;
+    if (episode >= status.episodes.size() || !status.episodes[episode].accepted || !status.episodes[episode].late_known
+        || status.episodes[episode].late_edge != status.episodes[episode].accept_edge)
+      return fall;
+    accept = status.core_time(status.episodes[episode].accept_edge);
+    fields = status.core_time(accept_fields_edge(status.episodes[episode].accept_edge));
+    written = status.episodes[episode].written_time;
+    fall.write_lead = (accept - written) / period_ns;
+    previous = -1;
+    faulted_seen = 0;
+    copy_seen = 0;
+    foreach (transfers[t]) begin
+      if (transfers[t].write || transfers[t].error || transfers[t].sampled < 1 || transfers[t].address != STATUS)
+        continue;
+      moment = status.fab_times[transfers[t].sampled - 1];
+      if (moment < written)
+        continue;
+      if (moment > accept && transfers[t].data[2])
+        faulted_seen = 1;
+      if (!copy_seen && faulted_seen && !transfers[t].data[2]) begin
+        copy_seen = 1;
+        if (previous == transfers[t].sampled - 1)
+          fall.copy_from_fields = (moment - fields) / FAB_PERIOD_NS;
+      end
+      if (!transfers[t].data[1]) begin
+        if (previous != transfers[t].sampled - 1)
+          return fall;
+        fall.timed = 1;
+        fall.from_fields = (moment - fields) / FAB_PERIOD_NS;
+        fall.from_accept = (moment - accept) / FAB_PERIOD_NS;
+        fall.fall_edge = transfers[t].sampled - status.fab_upto(fields);
+        fall.accept_edge = transfers[t].sampled - status.fab_upto(accept);
+        return fall;
+      end
+      previous = transfers[t].sampled;
+    end
+    return fall;
+  endfunction
+
+  function automatic string describe_fall(pending_fall_t fall);
+    string copy;
+    if (!fall.timed)
+      return "not timed";
+    copy = fall.copy_from_fields < 0 ? "" : $sformatf(", FAULTED clear %0.2f from A+1", fall.copy_from_fields);
+    return $sformatf("START write ending %0.3f core periods before edge A, PENDING low at fabric edge %0d after edge A+1 (%0d after A), %0.2f fabric cycles from A+1 and %0.2f from A%s",
+                     fall.write_lead, fall.fall_edge, fall.accept_edge, fall.from_fields, fall.from_accept, copy);
+  endfunction
+
+  // the core clock moved so that its latest rising edge lies the given time before every eighth fabric edge
+  task automatic move_core_phase(realtime phase);
+    realtime fabric;
+    realtime current;
+    realtime stretch;
+    wait_fab(1);
+    while (ahb.fab_cycle % 8 != 0)
+      wait_fab(1);
+    fabric = status.fab_times[status.fab_times.size() - 1];
+    current = fabric - status.core_times[status.core_upto(fabric) - 1];
+    stretch = current - phase;
+    stretch -= $floor(stretch / period_ns) * period_ns;
+    core_stretch = stretch;
+    wait_core(3);
+  endtask
+
+  // a fabric reset restarts the status transfer, so that a case that starts from one repeats at the same phase and
+  // delay
+  task automatic pending_restart(output int released);
+    realtime moment;
+    while (ahb.fab_cycle % 8 != 0)
+      wait_fab(1);
+    moment = clear_of_edges($realtime + 0.1);
+    #(moment - $realtime);
+    fab_rst_n = 0;
+    fab_fall = $realtime;
+    hold_low(CORE_RESET_CYCLES, FAB_RESET_CYCLES);
+    wait_fab(1);
+    while (ahb.fab_cycle % 8 != 0)
+      wait_fab(1);
+    moment = clear_of_edges($realtime + 0.1);
+    #(moment - $realtime);
+    fab_rst_n = 1;
+    fab_rise = $realtime;
+    released = ahb.fab_cycle;
+  endtask
+
+  // a self-test start after a faulted pass on the configuration that a fabric reset leaves, written a given count of
+  // fabric cycles after that reset with the core clock at a given phase, and, with behind set, a second self-test start
+  // of another configuration in the first transfer after a read that shows PENDING low; every start must run once
+  task automatic pending_case(input layer_t first, input layer_t second, input realtime phase, input int delay,
+                              input bit behind, input bit pipelined, output pending_fall_t fall,
+                              output pending_fall_t later);
+    transfer_t writes [$];
+    transfer_t transfers [$];
+    pass_record records [2];
+    int bits [2];
+    int ended;
+    bit stop;
+    int start_index;
+    int episode;
+    int start;
+    int released;
+    bit background;
+
+    bits[0] = random_range(0, CHECK_BITS - 1);
+    bits[1] = random_range(0, CHECK_BITS - 1);
+    quiet_bus(background);
+    move_core_phase(phase);
+    pending_restart(released);
+    while (ahb.fab_cycle < released + 4 + delay)
+      wait_fab(1);
+
+    // the second configuration is written while the first start is pending
+    episode = status.episodes.size();
+    records[0] = new_pass(first, 1, 1, bits[0]);
+    records[1] = null;
+    writes.push_back(new_transfer(1, CTRL, control_word(1, 1, bits[0])));
+    if (behind) begin
+      writes.push_back(new_transfer(1, CFG_WIDTH, 32'(second.width)));
+      writes.push_back(new_transfer(1, CFG_SHIFT, 32'(second.shift)));
+    end
+    ended = 0;
+    stop = 0;
+    start = core.cycle;
+    fork
+      ahb.watch_pending(control_word(1, 1, bits[1]), pipelined, 0, behind, 0, writes, transfers, ended, stop,
+                        start_index);
+      begin
+        while (!stop) begin
+          @(negedge fab_clk);
+          if (records[1] == null && start_index >= 0 && ended > start_index) begin
+            if (transfers[start_index].error)
+              fail($sformatf("START sampled at fabric edge %0d, in the first transfer after a read that shows PENDING low, answered ERROR",
+                             transfers[start_index].sampled));
+            else
+              records[1] = new_pass(second, 1, 1, bits[1]);
+          end
+          if (behind ? records[1] != null && records[1].done() : records[0].done())
+            stop = 1;
+          if (core.cycle - start > 4000 || core.flushed) begin
+            fail("pending case: a start did not run");
+            stop = 1;
+          end
+        end
+      end
+    join
+
+    wait_pass(records[0]);
+    expect_outcome(records[0], 1, PIXELS << 16);
+    if (records[1] != null) begin
+      wait_pass(records[1]);
+      expect_outcome(records[1], 1, PIXELS << 16);
+    end
+    check_status();
+    ahb.background = background;
+
+    fall = pending_fall(episode, transfers);
+    later = pending_fall(episode + 1, transfers);
+    if (!fall.timed || behind && !later.timed)
+      fail($sformatf("bench error: a fall of PENDING not timed by reads at consecutive edges (%0d, %0d)", fall.timed,
+                     later.timed));
+  endtask
+
+  localparam int PENDING_PHASES = 32;
+
+  // one case of the sweep, kept when its fall of PENDING is the latest from edge A+1
+  task automatic pending_step(input layer_t first, input layer_t second, input int phase, input int delay,
+                              ref int cases, ref pending_fall_t worst, ref int worst_phase, ref int worst_delay,
+                              ref real latest_behind);
+    pending_fall_t fall;
+    pending_fall_t later;
+    pending_case(first, second, (phase + 0.5) * period_ns / PENDING_PHASES, delay, cases % 4 == 3, cases % 8 == 3,
+                 fall, later);
+    cases++;
+    $display("pending sweep phase %0d/%0d delay %0d: %s", phase, PENDING_PHASES, delay, describe_fall(fall));
+    if (fall.timed && (!worst.timed || fall.from_fields > worst.from_fields)) begin
+      worst = fall;
+      worst_phase = phase;
+      worst_delay = delay;
+    end
+    if (later.timed && later.from_fields > latest_behind)
+      latest_behind = later.from_fields;
+  endtask
+
+  // the START write swept over a status transfer's 8 fabric cycles after a fabric reset and the core clock's phase in
+  // eighths of its period, then in 32nds around the latest fall of PENDING from edge A+1, whose case is repeated as
+  // the directed case with a start behind it in the read's data phase and after an idle cycle
+  task automatic test_pending();
+    localparam int DELAYS = 8;
+    int fine [6] = '{-3, -2, -1, 1, 2, 3};
+    layer_source source;
+    layer_t first;
+    layer_t second;
+    pass_record record;
+    pending_fall_t worst;
+    pending_fall_t directed;
+    pending_fall_t later;
+    int worst_phase;
+    int worst_delay;
+    int coarse_phase;
+    int coarse_delay;
+    int cases;
+    real latest_behind;
+
+    // the first start of each case runs on the configuration that the fabric reset leaves
+    source = new_source(0, 4, 8, 1, 22);
+    load_source(source);
+    first = '{window: 0, words: RESET_VALUE[1], width: RESET_VALUE[2], height: RESET_VALUE[3], shift: RESET_VALUE[4]};
+    second = '{window: 0, words: RESET_VALUE[1], width: 8, height: 1, shift: 19};
+    configure(first);
+    self_test(first, 1, random_range(0, CHECK_BITS - 1), record);
+    expect_outcome(record, 1, PIXELS << 16);
+
+    // coarse, then fine around the latest
+    worst.timed = 0;
+    worst_phase = -1;
+    worst_delay = -1;
+    latest_behind = 0;
+    cases = 0;
+    for (int phase = 0; phase < PENDING_PHASES; phase += 4)
+      for (int delay = 0; delay < DELAYS; delay++)
+        pending_step(first, second, phase, delay, cases, worst, worst_phase, worst_delay, latest_behind);
+    if (worst_phase < 0) begin
+      fail("bench error: the sweep timed no fall of PENDING");
+      return;
+    end
+    coarse_phase = worst_phase;
+    coarse_delay = worst_delay;
+    foreach (fine[i])
+      pending_step(first, second, (coarse_phase + fine[i] + PENDING_PHASES) % PENDING_PHASES, coarse_delay, cases,
+                   worst, worst_phase, worst_delay, latest_behind);
+
+    // directed case
+    for (int variant = 0; variant < 2; variant++) begin
+      pending_case(first, second, (worst_phase + 0.5) * period_ns / PENDING_PHASES, worst_delay, 1, variant == 0,
+                   directed, later);
+      $display("pending directed case at phase %0d/%0d delay %0d: %s", worst_phase, PENDING_PHASES, worst_delay,
+               describe_fall(directed));
+      $display("pending directed case, a start written %s: %s",
+               variant == 0 ? "in the data phase of the read that shows PENDING low"
+                            : "after that read and an idle cycle",
+               describe_fall(later));
+      if (!directed.timed || directed.fall_edge != worst.fall_edge || directed.from_fields > worst.from_fields + 0.01
+          || directed.from_fields < worst.from_fields - 0.01)
+        fail($sformatf("bench error: the directed case did not repeat phase %0d delay %0d of the sweep", worst_phase,
+                       worst_delay));
+    end
+    $display("pending sweep: %0d cases, the latest fall at phase %0d/%0d delay %0d, %0.2f fabric cycles from A+1 and %0.2f from A, at fabric edge %0d after A+1; a start behind a pass %0.2f from A+1 at the latest",
+             cases, worst_phase, PENDING_PHASES, worst_delay, worst.from_fields, worst.from_accept, worst.fall_edge,
+             latest_behind);
+  endtask
+
   // back-pressure of 1, 2, 3 and 7 cycles at every beat of a group
 
   task automatic test_stall();
@@ -2391,6 +2693,91 @@
     check_status();
   endtask
 
+  // a reset in the given fabric cycle after edge A+1 of an acceptance, so that it can come before the copy that shows
+  // the pass, with STATUS read in every transfer from the START write until the reset holds the start handshake
+  task automatic crossing_accept(input int kind, input int offset, ref int counts [4]);
+    pass_record record;
+    layer_t layer;
+    transfer_t writes [$];
+    transfer_t transfers [$];
+    int ended;
+    bit stop;
+    int episode;
+    int pulse;
+    int last;
+    realtime fields;
+    bit background;
+
+    layer = random_small_layer();
+    configure(layer);
+    record = new_pass(layer, 1);
+    episode = status.episodes.size();
+    pulse = status.pulses.size();
+    writes.push_back(new_transfer(1, CTRL, 32'h1));
+    ended = 0;
+    stop = 0;
+    fields = 0;
+    quiet_bus(background);
+    fork
+      ahb.watch(STATUS, writes, transfers, ended, stop);
+      begin
+        for (int i = 0; i < 2000 && !(episode < status.episodes.size() && status.episodes[episode].late_known); i++)
+          @(negedge core_clk);
+        if (episode < status.episodes.size() && status.episodes[episode].late_known) begin
+          while (status.core_edge < accept_fields_edge(status.episodes[episode].late_edge))
+            @(negedge core_clk);
+          fields = status.core_time(accept_fields_edge(status.episodes[episode].late_edge));
+        end
+        if (fields == 0 || fields + (offset + 1) * FAB_PERIOD_NS < $realtime) begin
+          stop = 1;
+        end else begin
+          fork
+            crossing_pulse(kind, 0, offset, fields);
+            begin
+              while (status.pulses.size() <= pulse || ahb.fab_cycle < status.pulses[pulse].fab_first)
+                @(negedge fab_clk);
+              stop = 1;
+            end
+          join
+        end
+      end
+    join
+    ahb.background = background;
+    if (status.pulses.size() <= pulse) begin
+      counts[3]++;
+      wait_pass(record);
+      check_status();
+      return;
+    end
+
+    // the last read before the reset held the start handshake
+    last = -1;
+    foreach (transfers[t])
+      if (!transfers[t].write && !transfers[t].error && transfers[t].sampled < status.pulses[pulse].fab_first
+          && status.fab_times[transfers[t].sampled - 1] > status.episodes[episode].accept_late)
+        last = t;
+    if (last >= 0 && transfers[last].data[1])
+      counts[0]++;
+
+    // the first read answered OKAY after the reset shows PENDING low, and a fabric reset alone leaves the pass running
+    if (kind == 1)
+      access_after_reset(STATUS, 32'h2, 32'h0, 3);
+    crossing_recover(kind);
+    if (status.episodes[episode].uncertain || status.blind)
+      counts[2]++;
+    if (kind == 1) begin
+      for (int i = 0; i < 400 && record.first_cycle < 0; i++)
+        wait_core(1);
+      if (record.first_cycle < 0)
+        fail($sformatf("a start accepted before fab_rst_n at %0d fabric cycles after edge A+1 never ran", offset));
+      else
+        counts[1]++;
+      crossing_drain();
+    end else begin
+      check_status();
+    end
+  endtask
+
   task automatic test_crossings();
     string sweep;
     string kinds [3] = '{"core_rst_n", "fab_rst_n", "both"};
@@ -2444,6 +2831,22 @@
                      counts[3]);
         end
 
+    // each reset in each fabric cycle from edge A+1 of an acceptance to after the copy that shows the pass
+    for (int kind = 0; kind < 3; kind++) begin
+      foreach (counts[i])
+        counts[i] = 0;
+      for (int offset = 0; offset < 10; offset++)
+        crossing_accept(kind, offset, counts);
+      $display("crossings %s in each fabric cycle from edge A+1 of an acceptance: 10 cases, %0d with PENDING high up to the reset, %0d ran, %0d not predicted, %0d with the acceptance found too late",
+               kinds[kind], counts[0], counts[1], counts[2], counts[3]);
+      if (counts[2] != 0 || counts[3] != 0)
+        fail($sformatf("%s after an acceptance: %0d cases not predicted and %0d placed too late", kinds[kind],
+                       counts[2], counts[3]));
+      if (counts[0] == 0)
+        fail($sformatf("bench error: no %s case came between an acceptance and the copy that shows its pass",
+                       kinds[kind]));
+    end
+
     crossing_traffic = 0;
     core.ready_mode = 0;
     core.load_rate = 100;
@@ -2467,6 +2870,7 @@
       "link": test_link();
       "inject": test_inject();
       "crossings": test_crossings();
+      "pending": test_pending();
       default: fail($sformatf("unknown test %s", test));
     endcase
     wait_core(50);
diff -ruN a/tb/mxu_tb_ahb.sv b/tb/mxu_tb_ahb.sv
--- a/tb/mxu_tb_ahb.sv
+++ b/tb/mxu_tb_ahb.sv
@@ -333,6 +333,107 @@
     release_bus();
   endtask
 
+  // a read of STATUS in every transfer, queued transfers going first, and once armed a START write in the first
+  // transfer after a read that shows PENDING low: in that read's data phase, or after one idle cycle as a master that
+  // decides on the sampled data would; with behind set a START write of the queue that ends OKAY arms it, and with
+  // finish set the task ends with the armed START's data phase
+  task automatic watch_pending(input bit [31:0] start_data, input bit pipelined, input bit armed, input bit behind,
+                               input bit finish,
+                               ref transfer_t writes [$], ref transfer_t transfers [$], ref int ended, ref bit stop,
+                               ref int start_index);
+    int address_index;
+    int data_index;
+    bit error_cycle;
+    bit start_next;
+    bit start_done;
+    address_index = -1;
+    data_index = -1;
+    error_cycle = 0;
+    start_next = 0;
+    start_done = 0;
+    start_index = -1;
+    claim();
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
+            if (armed && start_index < 0 && transfers[data_index].address == STATUS && hrdata[1] === 1'b0)
+              start_next = 1;
+          end else if (transfers[data_index].address == CTRL && transfers[data_index].data[0]) begin
+            if (data_index == start_index)
+              start_done = 1;
+            else
+              armed = behind;
+          end
+          ended++;
+        end else if (hreadyout === 1'b0 && hresp === 1'b1 && !error_cycle) begin
+          transfers[data_index].error = 1;
+          error_cycle = 1;
+        end else if (hreadyout === 1'b1 && hresp === 1'b1 && error_cycle) begin
+          error_cycle = 0;
+          if (data_index == start_index)
+            start_done = 1;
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
+        if (start_next && (pipelined || data_index < 0 || transfers[data_index].write || error_cycle)) begin
+          transfers.push_back('{write: 1, address: CTRL, data: start_data, error: 0, sampled: -1});
+          address_index = transfers.size() - 1;
+          start_index = address_index;
+          start_next = 0;
+        end else if (start_next) begin
+          address_index = -1;
+        end else if (writes.size() > 0) begin
+          transfers.push_back(writes.pop_front());
+          address_index = transfers.size() - 1;
+        end else if (!stop && !(finish && start_done)) begin
+          transfers.push_back('{write: 0, address: STATUS, data: 0, error: 0, sampled: -1});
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
+        end else if (!start_next) begin
+          break;
+        end
+      end
+    end
+    release_bus();
+  endtask
+
   // an idle transfer to the selected slave
   task automatic idle_selected();
     claim();
diff -ruN a/tb/mxu_tb_snapshot_hold.sv b/tb/mxu_tb_snapshot_hold.sv
--- a/tb/mxu_tb_snapshot_hold.sv
+++ b/tb/mxu_tb_snapshot_hold.sv
@@ -0,0 +1,28 @@
+module mxu_tb_snapshot_hold
+  import mxu_pkg::*;
+(
+  input logic                           core_clk,
+  input logic                           core_handshake_rst_n,
+  input logic                           status_request,
+  input logic [GROUP_WIDTH + 36:0]      snapshot,
+  input logic                           snapshot_report
+);
+
+  logic reset_seen = 1'b0;
+
+  // the snapshot is not reset, so the check waits until a reset has been seen
+  always_ff @(posedge core_clk) begin
+    if (core_handshake_rst_n === 1'b0) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // the fabric side may copy the snapshot and its mark at any of its edges while the request is high, and in a
+  // reset a copy may still be in flight, so neither may change then
+  snapshot_held: assert property (@(posedge core_clk) disable iff (!reset_seen)
+    $past(status_request) === 1'b1 || $past(core_handshake_rst_n) === 1'b0
+      |-> snapshot === $past(snapshot) && snapshot_report === $past(snapshot_report));
+
+endmodule
+
+bind mxu_host_status mxu_tb_snapshot_hold u_snapshot_hold (.*);
diff -ruN a/tb/mxu_tb_status.sv b/tb/mxu_tb_status.sv
--- a/tb/mxu_tb_status.sv
+++ b/tb/mxu_tb_status.sv
@@ -54,12 +54,14 @@
     bit uncertain;
     realtime accept_early;
     realtime accept_late;
+    int accept_edge;
+    int late_edge;
     bit late_known;
     int accept_number;
     int cleared;
+    int reset_low;
     bit reset_since;
     bit seen_low;
-    bit missed;
     realtime high_until;
     int entry;
   } episode_t;
@@ -80,7 +82,7 @@
   } pulse_t;
 
   int errors = 0;
-  int misses = 0;
+  int pending_untimed = 0;
   int reads_checked = 0;
   bit blind = 0;
   int blind_cases = 0;
@@ -97,6 +99,7 @@
   int floor_index = 0;
   int last_status_read = 0;
   bit status_bracketed = 0;
+  bit status_adjacent = 0;
   int last_informed = 0;
   realtime reads_since = 0;
   episode_t episodes [$];
@@ -127,6 +130,10 @@
   real latency [STATUS_FIELDS];
   real latency_floor [STATUS_FIELDS];
   int latency_samples [STATUS_FIELDS];
+
+  // PENDING falls seen between STATUS reads at consecutive edges, which time them exactly
+  real pending_exact = 0;
+  int pending_exact_samples = 0;
   string field_names [STATUS_FIELDS] = '{"busy", "pending", "faulted", "passes", "fault_count", "fault_group"};
 
   initial begin
@@ -314,6 +321,7 @@
                          core_held(core_edge))) begin
         episodes[open].accepted = 1;
         episodes[open].accept_early = $realtime;
+        episodes[open].accept_edge = core_edge;
         episodes[open].accept_number = latest().accepted + 1;
         running = 1;
         running_end = NEVER;
@@ -325,6 +333,7 @@
       if (core_edge > last_late) begin
         episodes[open].late_known = 1;
         episodes[open].accept_late = $realtime + (late_uncertain ? 4 : 0) * core_period();
+        episodes[open].late_edge = core_edge + (late_uncertain ? 4 : 0);
         late_uncertain = 0;
         if (accept_entry >= 0 && shown_edge(fab_upto(episodes[open].accept_late + core_period()))
                                  > history[accept_entry].deadline)
@@ -333,7 +342,7 @@
           history[episodes[open].entry].latest = episodes[open].accept_late + core_period();
       end
     end
-    if (running && busy_from == core_edge - 1) begin
+    if (running && core_edge == accept_fields_edge(busy_from)) begin
       change(status_accept(latest()), $realtime);
       accept_entry = history.size() - 1;
       if (open >= 0 && episodes[open].accepted && episodes[open].entry < 0) begin
@@ -410,8 +419,11 @@
     pulse.core_last = NEVER;
     pulse.fab_last = NEVER;
     pulses.push_back(pulse);
-    foreach (episodes[i])
+    foreach (episodes[i]) begin
       episodes[i].reset_since = 1;
+      if (pending_reset_edge(fab_upto($realtime)) < episodes[i].reset_low)
+        episodes[i].reset_low = pending_reset_edge(fab_upto($realtime));
+    end
   endfunction
 
   // changes not yet shown when the pin fell are shown 12 fabric edges after both halves leave reset
@@ -499,10 +511,12 @@
       episode.accepted = 0;
       episode.uncertain = 0;
       episode.late_known = 0;
+      episode.accept_edge = NEVER;
+      episode.late_edge = NEVER;
       episode.cleared = NEVER;
+      episode.reset_low = NEVER;
       episode.reset_since = 0;
       episode.seen_low = 0;
-      episode.missed = 0;
       episode.high_until = 0;
       episode.entry = -1;
 
@@ -517,6 +531,11 @@
       foreach (pulses[i])
         if (pulses[i].core_first <= core_edge + 1 && pulses[i].fab_first > fab_edge && pulses[i].fab_first < episode.cleared)
           episode.cleared = pulses[i].fab_first;
+
+      // a reset that holds the start handshake after the write clears PENDING whether or not the core accepted
+      foreach (pulses[i])
+        if (pulses[i].fab_first > fab_edge && pulses[i].fab_first < episode.reset_low)
+          episode.reset_low = pulses[i].fab_first;
       episodes.push_back(episode);
     end
 
@@ -542,6 +561,7 @@
     register = (address - STATUS) / 4;
     if (register == 0) begin
       status_bracketed = sampled - last_status_read <= 4;
+      status_adjacent = sampled - last_status_read == 1;
       last_status_read = sampled;
     end
     if (address == STATUS && data[15:3] != 0 || address == FAULT_COUNT && data[31:16] != 0
@@ -660,6 +680,12 @@
         fail($sformatf("STATUS read at fabric edge %0d: PENDING high after a reset discarded the start", sampled));
       return;
     end
+    if (episodes[index].reset_low <= sampled) begin
+      if (pending)
+        fail($sformatf("STATUS read at fabric edge %0d: PENDING high, a reset having held the start handshake from edge %0d",
+                       sampled, episodes[index].reset_low));
+      return;
+    end
 
     // open until the acceptance edge
     if (!episodes[index].accepted || moment <= episodes[index].accept_early) begin
@@ -669,51 +695,79 @@
       return;
     end
 
-    // low within 12 fabric cycles of the acceptance, and once STATUS shows the accepted pass
-    deadline = episodes[index].late_known ? shown_edge(fab_upto(episodes[index].accept_late)) : NEVER;
+    // low from the twelfth fabric edge after edge A+1, and only once STATUS shows the accepted pass
+    deadline = pending_deadline(episodes[index]);
     if (pending) begin
       episodes[index].high_until = moment;
       if (episodes[index].seen_low)
         fail($sformatf("STATUS read at fabric edge %0d: PENDING high again with no START written", sampled));
-      else if (deadline != NEVER && sampled >= deadline + STATUS_LATENCY)
-        fail($sformatf("STATUS read at fabric edge %0d: PENDING still high %0.1f fabric cycles after the acceptance",
-                       sampled, (moment - episodes[index].accept_early) / FAB_PERIOD_NS));
-      else if (sampled >= deadline && !episodes[index].missed) begin
-        episodes[index].missed = 1;
-        misses++;
-      end
+      else if (sampled >= deadline)
+        fail($sformatf("STATUS read at fabric edge %0d: PENDING still high %0d fabric edges after edge A+1 (%0.1f fabric cycles), acceptance at %0.3f ns",
+                       sampled, sampled - fab_upto(core_time(accept_fields_edge(episodes[index].late_edge))),
+                       (moment - core_time(accept_fields_edge(episodes[index].late_edge))) / FAB_PERIOD_NS,
+                       episodes[index].accept_late));
       return;
     end
     if (!episodes[index].seen_low) begin
       episodes[index].seen_low = 1;
-      cycles = (moment - episodes[index].accept_early) / FAB_PERIOD_NS;
-      if (status_bracketed && !episodes[index].reset_since)
-        measure(FIELD_PENDING, cycles, episodes[index].late_known ? pending_floor(episodes[index]) : 0);
-      if (episodes[index].missed)
-        $display("BENCH MISS pending latency %0.1f fabric cycles, acceptance at %0.3f ns, first low read at %0.3f ns",
-                 cycles, episodes[index].accept_early, moment);
+      if (status_bracketed && !episodes[index].reset_since) begin
+        if (episodes[index].late_known && episodes[index].late_edge == episodes[index].accept_edge) begin
+          cycles = (moment - core_time(accept_fields_edge(episodes[index].accept_edge))) / FAB_PERIOD_NS;
+          measure(FIELD_PENDING, cycles, pending_floor(episodes[index]));
+          if (status_adjacent) begin
+            pending_exact_samples++;
+            if (cycles > pending_exact)
+              pending_exact = cycles;
+          end
+        end else begin
+          pending_untimed++;
+        end
+      end
     end
     if (!episodes[index].reset_since)
       needed = episodes[index].accept_number;
   endfunction
 
-  // PENDING fell after the acceptance and after the last read that showed it high
+  // time of a core edge that has been simulated
+  function automatic realtime core_time(int edge_number);
+    if (edge_number < 1 || edge_number > core_times.size())
+      return UNKNOWN;
+    return core_times[edge_number - 1];
+  endfunction
+
+  // fabric edge from which every read shows PENDING low, once the latest acceptance edge has passed
+  function automatic int pending_deadline(episode_t episode);
+    int fields;
+    if (!episode.late_known)
+      return NEVER;
+    fields = accept_fields_edge(episode.late_edge);
+    if (fields > core_times.size())
+      return NEVER;
+    return pending_low_edge(fab_upto(core_times[fields - 1]));
+  endfunction
+
+  // PENDING fell after edge A+1 and after the last read that showed it high
   function automatic real pending_floor(episode_t episode);
+    realtime fields;
     realtime after;
-    after = episode.high_until > episode.accept_late ? episode.high_until : episode.accept_late;
+    fields = core_time(accept_fields_edge(episode.late_edge));
+    after = episode.high_until > fields ? episode.high_until : fields;
     if (fab_upto(after) >= fab_times.size())
       return 0;
-    return (fab_times[fab_upto(after)] - episode.accept_late) / FAB_PERIOD_NS;
+    return (fab_times[fab_upto(after)] - fields) / FAB_PERIOD_NS;
   endfunction
 
   function automatic void report();
     foreach (latency[f])
-      $display("FIGURE status_latency_%s_fab_cycles %0.1f", field_names[f], latency[f]);
+      $display("FIGURE status_latency_%s_fab_cycles %0.1f", field_names[f],
+               f == FIELD_PENDING ? pending_exact : latency[f]);
     foreach (latency[f])
       $display("status latency %s: %0d changes timed, the largest between %0.1f and %0.1f fabric cycles", field_names[f],
                latency_samples[f], latency_floor[f], latency[f]);
-    $display("status reads checked %0d, pending misses %0d, unpredicted starts %0d, START writes ending in a reset %0d",
-             reads_checked, misses, blind_cases, void_starts);
+    $display("status latency pending from edge A+1: %0d falls between STATUS reads at consecutive edges, the largest %0.1f fabric cycles",
+             pending_exact_samples, pending_exact);
+    $display("status reads checked %0d, unpredicted starts %0d, START writes ending in a reset %0d, PENDING falls untimed for an uncertain acceptance %0d",
+             reads_checked, blind_cases, void_starts, pending_untimed);
   endfunction
 
 endmodule
