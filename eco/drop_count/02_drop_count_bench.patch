diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -84,8 +84,8 @@
       "+test=stalls +seed=2",
       "+test=ring +scan_clk",
       "+test=random +seed=3",
-      "+test=random +seed=4",
-      "+test=select"
+      "+test=select",
+      "+test=drops"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/tsa_partition.json b/designs/tsa_partition.json
--- a/designs/tsa_partition.json
+++ b/designs/tsa_partition.json
@@ -85,7 +85,8 @@
       "+test=stalls +seed=2",
       "+test=ring +scan_clk",
       "+test=random +seed=3",
-      "+test=random +seed=4"
+      "+test=random +seed=4",
+      "+test=drops"
     ],
     "instance": "dut.u_part_nw"
   },
diff --git a/tb/tsa_ref_model.sv b/tb/tsa_ref_model.sv
--- a/tb/tsa_ref_model.sv
+++ b/tb/tsa_ref_model.sv
@@ -11,6 +11,10 @@
   localparam int NEWER_AGE = 61440;
   localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
 
+  // Drop counts stop at 255, and ID bits 15:12 give the metal revision
+  localparam int DROP_COUNT_MAX = 255;
+  localparam bit [3:0] METAL_REVISION = 4'd1;
+
   // Value sets kept per slot
   localparam int STORED = 0;
   localparam int PENDING = 1;
@@ -217,9 +221,20 @@
       hold_count = 0;
     endfunction
 
+    // The start of a BIST run also restarts the partition's drop count
     function void store_lost(int p);
       finish_sweep(p);
       valid[p] = 0;
+      drop_count[p] = 0;
+    endfunction
+
+    // DROP_COUNT as a partition and the top return it once the store and the count have settled
+    function bit [15:0] drop_register(int p);
+      return {valid[p], 7'd0, 8'(drop_count[p])};
+    endfunction
+
+    function bit [15:0] reserved_register();
+      return {8'd0, 8'(reserved_count)};
     endfunction
 
     // Per-cycle port state
@@ -375,7 +390,7 @@
       case (data[31:30])
         2'd0: event_in(accepted, int'(data[29:23]), int'(data[22:17]), data[16], data[15:0]);
         2'd1: marker_in(accepted, data[15:0]);
-        default: reserved_count++;
+        default: if (reserved_count < DROP_COUNT_MAX) reserved_count++;
       endcase
     endfunction
 
@@ -395,7 +410,7 @@
       late = latest_classification(accepted);
 
       if (!valid[p]) begin
-        drop_count[p]++;
+        if (drop_count[p] < DROP_COUNT_MAX) drop_count[p]++;
         return;
       end
 
@@ -662,10 +677,11 @@
       end else if (a == 8'h19) begin
         bist_status(p, value, care);
       end else if (a == 8'h1A) begin
-        care = 16'h00ff;
+        // no event reaches the chain's tiles, so no store is valid and nothing is dropped
+        care = 16'h80ff;
       end else if (a == 8'h1B) begin
-        value = {4'h0, 4'(lanes), 6'h00, 2'(p)};
-        care = (lanes > 0) ? 16'h0f03 : 16'h0003;
+        value = {METAL_REVISION, 4'(lanes), 6'h00, 2'(p)};
+        care = (lanes > 0) ? 16'hff03 : 16'hf003;
       end
     endfunction
 
diff --git a/tb/tsa_tb.sv b/tb/tsa_tb.sv
--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -147,6 +147,7 @@
   longint beats_total = 0;
   longint frames_checked = 0;
   longint last_marker_cycle = 0;
+  real last_marker_time = 0.0;
   longint last_frame_end = 0;
   longint marker_count = 0;
   longint words_accepted = 0;
@@ -263,6 +264,7 @@
         if (model.frames_pending() && held_words < 0) held_words = 0;
         frame_marks.push_back((frm_mode == 0 && !model.frames_pending() && model.hold_count == 0) ? cycle : -1);
         last_marker_cycle = cycle;
+        last_marker_time = $realtime;
         marker_count++;
       end
       deferred_before = model.deferred_count();
@@ -320,6 +322,7 @@
   bit [7:0] ring_got [4];
   int ring_check_latency = 0;
   longint ring_packets = 0;
+  real ring_edge_time = 0.0;
 
   always @(negedge ring_clk) begin : ring_driver
     if (!scan_ring_on) begin
@@ -336,6 +339,7 @@
 
   always @(posedge ring_clk) begin : ring_monitor
     rcycle++;
+    ring_edge_time = $realtime;
     if (ring_trace && (ring_din != 0 || ring_dout != 0)) $display("[%0t] ring %0d din %h dout %h", $realtime, rcycle, ring_din, ring_dout);
     if (ring_rst_n === 1'b0) ring_low_edges++;
     else ring_low_edges = 0;
@@ -509,7 +513,7 @@
     core_checks = 1;
     wait_ready();
     ring_settle();
-    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {4'h0, 4'(lanes), 6'h0, 2'(node)}, 16'h0f03);
+    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {METAL_REVISION, 4'(lanes), 6'h0, 2'(node)}, 16'hff03);
     primed_frames(200);
   endtask
 
@@ -772,6 +776,8 @@
   endtask
 
   // Resets, held for their length in time from a point away from any edge
+  real core_reset_time = 0.0;
+
   task automatic core_reset(int length);
     real offset;
     @(negedge core_clk);
@@ -779,6 +785,7 @@
     #(offset);
     core_reset_active = 1;
     core_rst_n = 1'b0;
+    core_reset_time = $realtime;
     model.core_reset();
     frame_marks.delete();
     beat_index = 0;
@@ -865,15 +872,69 @@
       lanes = 4;
     end
     model.lanes = lanes;
-    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {4'h0, 4'(lanes), 6'h0, 2'(node)}, 16'h0f03);
+    for (int node = 0; node < 4; node++) ring_check(node, REG_ID, {METAL_REVISION, 4'(lanes), 6'h0, 2'(node)}, 16'hff03);
     $display("[%0t] %s: reset done, %0d lanes", $realtime, test_name, lanes);
   endtask
 
   task automatic check_drop_counts();
-    for (int p = 0; p < 4; p++) ring_check(p, REG_DROP_COUNT, 16'(model.drop_count[p] % 256), 16'h00ff);
-    ring_check(NODE_TOP, REG_DROP_COUNT, 16'(model.reserved_count % 256), 16'h00ff);
+    for (int p = 0; p < 4; p++) ring_check(p, REG_DROP_COUNT, model.drop_register(p));
+    ring_check(NODE_TOP, REG_DROP_COUNT, model.reserved_register());
   endtask
 
+  // Ring cycle after a packet's header enters ring_din in which each node samples its read data, by node.
+  // The top's input register and node 4 take the header first, and each partition holds a pin register and
+  // its node, in the order sw, nw, ne, se.
+  localparam int SAMPLE_CYCLE [5] = '{7, 9, 5, 11, 3};
+
+  // A count or store-valid bit that changes inside the core domain is seen by the ring in 3 ring_clk cycles
+  localparam real RING_SETTLE_NS = 30.0;
+
+  // Bounds on when a change acts in the core domain: a core reset within 8 core_clk cycles of core_rst_n
+  // falling, a write (BIST_CTRL too) within 8 core_clk and 3 ring_clk cycles of its byte 3 reaching the node,
+  // and a marker within 8 core_clk cycles of its acceptance when nothing is queued ahead of it
+  localparam int CLEAR_CORE_CYCLES = 8;
+  localparam int WRITE_RING_CYCLES = 3;
+  localparam int MARKER_CORE_CYCLES = 8;
+
+  int reads_before = 0;
+  int reads_open = 0;
+  int reads_after = 0;
+
+  // Report the reads held to the rule since the last report
+  function automatic string read_classes();
+    string text;
+    text = $sformatf("%0d reads before, %0d while it acts, %0d after", reads_before, reads_open, reads_after);
+    reads_before = 0;
+    reads_open = 0;
+    reads_after = 0;
+    return text;
+  endfunction
+
+  function automatic real sample_time(int node, int id);
+    return ring_edge_time + 10.0 * real'(ring_sent[id] + SAMPLE_CYCLE[node] - rcycle);
+  endfunction
+
+  // Hold a read to the rule for a change inside the core domain between change_from and change_to: the old
+  // value when sampled before it, the new one when sampled 3 ring_clk cycles or more after it, any value between
+  function automatic void check_change_read(int node, int id, real change_from, real change_to, bit [15:0] value_before,
+                                            bit [15:0] value_after, string what);
+    real sampled;
+    sampled = sample_time(node, id);
+    if (sampled < change_from) begin
+      reads_before++;
+      if (ring_result[id] != value_before)
+        fail($sformatf("node %0d DROP_COUNT sampled %0.1f ns before %s reads %h, expected %h", node, change_from - sampled,
+                       what, ring_result[id], value_before));
+    end else if (sampled >= change_to + RING_SETTLE_NS) begin
+      reads_after++;
+      if (ring_result[id] != value_after)
+        fail($sformatf("node %0d DROP_COUNT sampled %0.1f ns after %s reads %h, expected %h", node, sampled - change_to,
+                       what, ring_result[id], value_after));
+    end else begin
+      reads_open++;
+    end
+  endfunction
+
   // BIST through the ring, then wait for done with no failing macro
   real bist_requested;
   longint bist_request_sent;
@@ -1384,9 +1445,9 @@
     primed_frames(300);
 
     // core resets while a drop count is read across the clock domains
-    for (int k = 0; k < 12; k++) begin
+    for (int k = 0; k < 14; k++) begin
       int id;
-      int count_before;
+      bit [15:0] value_before;
       for (int i = 0; i < 5 + k; i++) send(partition_event(3, urand(1024), urand(4), tref_now));
       idle(10);
       drain_words();
@@ -1395,17 +1456,18 @@
       for (int i = 0; i < 5 + k; i++) send(partition_event(3, urand(1024), urand(4), tref_now));
       idle(10);
       drain_words();
-      count_before = model.drop_count[3];
+      value_before = model.drop_register(3);
       id = ring_post(3, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0);
       while (!ring_sent.exists(id)) @(negedge ring_clk);
       repeat (k) @(negedge ring_clk);
       core_reset(4);
       ring_wait(id);
-      if (ring_result[id][7:0] != 8'(count_before) && ring_result[id][7:0] != 8'h0)
-        fail($sformatf("drop count read across a core reset gives %0d, expected %0d or 0", ring_result[id][7:0], count_before));
+      check_change_read(3, id, core_reset_time, core_reset_time + CLEAR_CORE_CYCLES * core_period_ns, value_before, 16'h0000,
+                        "a core reset");
       wait_ready();
       check_drop_counts();
     end
+    $display("[%0t] drop counts read across core resets: %s", $realtime, read_classes());
     primed_frames(200);
 
     // resets in each ring cycle of a settings transfer
@@ -1975,6 +2037,248 @@
     $display("[%0t] select: TILE and SELECT reset by ring resets, also in each cycle of a packet", $realtime);
   endtask
 
+  // Release 1.3 drop counts: counts that stop at 255, the clear at a BIST start, the store-valid bit in
+  // DROP_COUNT bit 15, and reads across each change
+  task automatic test_drops();
+    int q;
+    bit [15:0] status;
+    startup();
+    frm_mode = 0;
+    tref_now = 16'(rand32());
+
+    // more than 300 drops in every partition and 300 reserved words before the first marker
+    drop_burst(320, 330);
+    check_drop_counts();
+    drop_burst(40, 40);
+    check_drop_counts();
+    $display("[%0t] drops: every count stops at 255 and stays there", $realtime);
+
+    // bit 15 read around the priming marker
+    marker_reads(tref_now);
+    wait_frames();
+    check_drop_counts();
+    $display("[%0t] drops: bit 15 rises with the priming marker, %s", $realtime, read_classes());
+    primed_frames(300);
+    check_drop_counts();
+
+    // a BIST run of one partition clears its count and bit 15, and drops during and after it count from 0
+    q = urand(4);
+    model.hold(1);
+    ring_write(q, REG_BIST_CTRL, 16'h0001, 1);
+    status = 16'h0;
+    while (!status[14] && !status[15]) ring_read(q, REG_BIST_STATUS, status);
+    model.store_lost(q);
+    ring_check(q, REG_DROP_COUNT, 16'h0000);
+    bist_held_events(q, 25);
+    bist_finish(q, 0);
+    idle(20);
+    drain_words();
+    check_drop_counts();
+    for (int i = 0; i < 12; i++) send(partition_event(q, urand(1024), urand(4), tref_now - 16'(urand(3000))));
+    idle(20);
+    drain_words();
+    check_drop_counts();
+    $display("[%0t] drops: partition %0d counts %0d drops from its BIST run on, the others stay at 255", $realtime, q,
+             model.drop_count[q]);
+    primed_frames(200);
+    check_drop_counts();
+
+    // reads across a BIST start, one ahead of the request and a run of them behind it
+    for (int k = 0; k < 3; k++) bist_start_reads((q + 1 + k) % 4, urand(3));
+    primed_frames(200);
+    check_drop_counts();
+    $display("[%0t] drops: DROP_COUNT read across BIST starts, %s", $realtime, read_classes());
+
+    // BIST of every partition requested early in a sweep: each run, and the clear of its count, waits for the sweep
+    bist_in_sweep();
+    primed_frames(200);
+    check_drop_counts();
+    $display("[%0t] drops: BIST requested in a sweep starts after it, %s", $realtime, read_classes());
+
+    // a core reset in the middle of a sweep with events flowing
+    feed_tref = tref_now + 16'd1000;
+    feed_newer = 5;
+    marker(tref_now + 16'd1000);
+    tref_now = tref_now + 16'd1000;
+    feed_on = 1;
+    cycles(200 + urand(300));
+    core_reset(4);
+    cycles(40);
+    feed_on = 0;
+    drain_words();
+    idle(20);
+    drain_words();
+    check_drop_counts();
+    $display("[%0t] drops: bit 15 clear after a core reset in mid-sweep, %0d drops since", $realtime, model.drop_count[0]);
+
+    // every node read back to back across core resets, from counts of 254, 255 and more
+    for (int k = 0; k < 3; k++) core_reset_reads(k);
+    $display("[%0t] drops: DROP_COUNT read across core resets, %s", $realtime, read_classes());
+    primed_frames(200);
+    check_drop_counts();
+  endtask
+
+  // Drop events in every partition and reserved words, while every node's DROP_COUNT is read in turn.
+  // Each count only rises until it stops at 255.
+  task automatic drop_burst(int events, int reserved);
+    int last [5];
+    bit done;
+    int reads;
+    for (int n = 0; n <= NODE_TOP; n++) last[n] = (n == NODE_TOP) ? model.reserved_count : model.drop_count[n];
+    for (int i = 0; i < events || i < reserved; i++) begin
+      if (i < events) for (int p = 0; p < 4; p++) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(5000))));
+      if (i < reserved) send({2'(2 + urand(2)), 30'(rand32())});
+    end
+    done = 0;
+    reads = 0;
+    fork
+      begin
+        drain_words();
+        idle(20);
+        drain_words();
+        done = 1;
+      end
+      while (!done) begin
+        for (int n = 0; n <= NODE_TOP; n++) begin
+          bit [15:0] value;
+          ring_read(n, REG_DROP_COUNT, value);
+          reads++;
+          if (value[15:8] != 8'h00 || int'(value[7:0]) < last[n])
+            fail($sformatf("node %0d DROP_COUNT reads %h after %0d", n, value, last[n]));
+          last[n] = int'(value[7:0]);
+        end
+      end
+    join
+    $display("[%0t] drops: %0d events per partition and %0d reserved words dropped, %0d reads while they arrived", $realtime,
+             events, reserved, reads);
+  endtask
+
+  // Read every partition's DROP_COUNT back to back and offer the priming marker while the reads pass
+  task automatic marker_reads(bit [15:0] tref);
+    int ids [$];
+    int trigger;
+    bit [15:0] value_before [4];
+    bit [15:0] value_after [4];
+    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
+    for (int i = 0; i < 16; i++) ids.push_back(ring_post(i % 4, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0));
+    trigger = ids[2 + urand(4)];
+    while (!ring_sent.exists(trigger)) @(negedge core_clk);
+    cycles(urand(20));
+    marker(tref);
+    drain_words_marker();
+    for (int p = 0; p < 4; p++) value_after[p] = model.drop_register(p);
+    foreach (ids[i]) begin
+      ring_wait(ids[i]);
+      check_change_read(i % 4, ids[i], last_marker_time, last_marker_time + MARKER_CORE_CYCLES * core_period_ns,
+                        value_before[i % 4], value_after[i % 4], "the priming marker");
+    end
+  endtask
+
+  // Send events for partition p while its BIST run holds its queue. None is counted before the run ends,
+  // and the event port stalls once the queue is full.
+  task automatic bist_held_events(int p, int events);
+    bit [15:0] value;
+    bit [15:0] status;
+    ready_low_seen = 0;
+    for (int i = 0; i < events; i++) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(3000))));
+    random_events(60, tref_now, 0, 10);
+    cycles(60);
+    ring_read(p, REG_DROP_COUNT, value);
+    ring_read(p, REG_BIST_STATUS, status);
+    if (!status[14] || status[15]) fail($sformatf("BIST of node %0d ended before DROP_COUNT was read, status %h", p, status));
+    else if (value != 16'h0000) fail($sformatf("node %0d DROP_COUNT reads %h while its BIST run holds its events", p, value));
+    drain_words();
+    if (!ready_low_seen) fail($sformatf("evt_ready stayed high while the BIST run of node %0d held its events", p));
+  endtask
+
+  // Request a BIST run of partition p between a read of its DROP_COUNT and a run of reads behind the request
+  task automatic bist_start_reads(int p, int gap);
+    int ids [$];
+    int request;
+    real change_from;
+    real change_to;
+    bit [15:0] value_before;
+    value_before = model.drop_register(p);
+    model.hold(1);
+    ids.push_back(ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, gap));
+    request = ring_post(p, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, gap);
+    for (int i = 0; i < 6; i++) ids.push_back(ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, urand(2)));
+    ring_wait(request);
+    change_from = sample_time(p, request) + 10.0;
+    change_to = change_from + 10.0 * WRITE_RING_CYCLES + CLEAR_CORE_CYCLES * core_period_ns;
+    foreach (ids[i]) begin
+      ring_wait(ids[i]);
+      check_change_read(p, ids[i], change_from, change_to, value_before, 16'h0000, "a BIST start");
+    end
+
+    // the last reads show that the run has started
+    model.store_lost(p);
+    bist_held_events(p, 20);
+    bist_finish(p, 0);
+  endtask
+
+  // Request BIST of every partition right after a marker and read each DROP_COUNT behind the request. Until
+  // the sweep ends no run starts, so every read that samples before then returns the count and bit 15 as before.
+  task automatic bist_in_sweep();
+    int ids [4];
+    bit [15:0] value_before [4];
+    real sweep_end;
+    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
+    tref_now = tref_now + 16'd2000;
+    marker(tref_now);
+    drain_words_marker();
+    sweep_end = last_marker_time + (4096 / lanes) * core_period_ns;
+    model.hold(1);
+    void'(ring_post(NODE_ALL, 1, REG_BIST_CTRL, 16'h0001, 1, 16'h0001, 16'hffff, 0));
+    for (int p = 0; p < 4; p++) ids[p] = ring_post(p, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, 0);
+
+    // no event reaches the partitions until their runs end, so the model may finish each sweep now
+    for (int p = 0; p < 4; p++) model.store_lost(p);
+    for (int p = 0; p < 4; p++) begin
+      ring_wait(ids[p]);
+      if (sample_time(p, ids[p]) >= sweep_end) fail($sformatf("node %0d DROP_COUNT sampled after the sweep's end", p));
+      check_change_read(p, ids[p], sweep_end, sweep_end + WRITE_RING_CYCLES * 10.0 + CLEAR_CORE_CYCLES * core_period_ns,
+                        value_before[p], 16'h0000, "the end of the sweep");
+    end
+    wait_frames();
+    bist_finish(NODE_ALL, 0);
+    check_drop_counts();
+  endtask
+
+  // Fill the counts to 254, 255 and beyond, then read every node back to back across a core reset
+  task automatic core_reset_reads(int round);
+    int ids [$];
+    int nodes [$];
+    int trigger;
+    int counts [4] = '{254, 255, 300, 254 - 60 * round};
+    bit [15:0] value_before [5];
+    core_reset(4);
+    wait_ready();
+    for (int i = 0; i < 300; i++) begin
+      for (int p = 0; p < 4; p++) if (i < counts[p]) send(partition_event(p, urand(1024), urand(4), tref_now - 16'(urand(5000))));
+      if (i < 254 + round) send({2'(2 + urand(2)), 30'(rand32())});
+    end
+    idle(20);
+    drain_words();
+    for (int p = 0; p < 4; p++) value_before[p] = model.drop_register(p);
+    value_before[NODE_TOP] = model.reserved_register();
+    for (int i = 0; i < 15; i++) begin
+      nodes.push_back(i % 5);
+      ids.push_back(ring_post(i % 5, 0, REG_DROP_COUNT, 16'h0, 0, 16'h0, 16'h0, urand(2)));
+    end
+    trigger = ids[3 + urand(6)];
+    while (!ring_sent.exists(trigger)) @(negedge ring_clk);
+    repeat (urand(4)) @(negedge ring_clk);
+    core_reset(4);
+    foreach (ids[i]) begin
+      ring_wait(ids[i]);
+      check_change_read(nodes[i], ids[i], core_reset_time, core_reset_time + CLEAR_CORE_CYCLES * core_period_ns,
+                        value_before[nodes[i]], 16'h0000, "a core reset");
+    end
+    wait_ready();
+    check_drop_counts();
+  endtask
+
   // Watchdog
   initial begin : watchdog
     void'($value$plusargs("limit_us=%f", limit_us));
@@ -2013,6 +2317,7 @@
       "random": test_random();
       "bistfail": test_bistfail();
       "select": test_select();
+      "drops": test_drops();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
