diff --git a/design.json b/design.json
index 406ce4f..3825249 100644
--- a/design.json
+++ b/design.json
@@ -84,7 +84,8 @@
       "+test=stalls +seed=2",
       "+test=ring +scan_clk",
       "+test=random +seed=3",
-      "+test=random +seed=4"
+      "+test=random +seed=4",
+      "+test=select"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/tsa_tb.sv b/tb/tsa_tb.sv
index 8fac246..1405bbc 100644
--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -18,6 +18,8 @@ module tsa_tb;
   localparam int REG_BIST_STATUS = 8'h19;
   localparam int REG_DROP_COUNT = 8'h1A;
   localparam int REG_ID = 8'h1B;
+  localparam int REG_TILE = 8'h1C;
+  localparam int REG_SELECT = 8'h1D;
 
   // Ports
   logic core_clk = 1'b0;
@@ -578,6 +580,88 @@ module tsa_tb;
     end
   endtask
 
+  // Packets of release 1.1, with the bytes that return predicted by the reference model of one tile
+  tsa_ring_tile tile_model;
+
+  function automatic bit [7:0] header_of(int node, bit write, bit [2:0] low_bits = 3'b000);
+    return {1'b1, 3'(node), write, low_bits};
+  endfunction
+
+  // Post a packet that may return with another header or other data bytes than it was sent with
+  function automatic int ring_post_changed(bit [7:0] header, int address, bit [15:0] data, bit [7:0] header_back,
+                                           bit [15:0] expected, bit [15:0] mask, int gap);
+    packet_t e;
+    int id;
+    id = ring_next_id++;
+    e.header = header_back;
+    e.address = 8'(address);
+    e.data = data;
+    e.expected = expected;
+    e.mask = mask;
+    e.check = 1;
+    e.id = id;
+    ring_expect.push_back(e);
+    ring_done[id] = 0;
+    ring_bytes.push_back({1'b1, 32'(id), header});
+    ring_bytes.push_back({1'b0, 32'd0, e.address});
+    ring_bytes.push_back({1'b0, 32'd0, data[15:8]});
+    ring_bytes.push_back({1'b0, 32'd0, data[7:0]});
+    repeat (gap) ring_bytes.push_back('0);
+    return id;
+  endfunction
+
+  // Post a packet through the tile model, and hand the settings that the tile takes to the frame model
+  function automatic int tile_post(bit [7:0] header, int address, bit [15:0] data, int gap);
+    ring_byte_t sent;
+    ring_byte_t back [4];
+    bit [7:0] bytes [4];
+    int open_before;
+    bytes = '{header, 8'(address), data[15:8], data[7:0]};
+    open_before = tile_model.ambiguous;
+    for (int i = 0; i < 4; i++) begin
+      sent.value = bytes[i];
+      sent.care = 8'hff;
+      sent.packet = 32'(ring_next_id);
+      sent.position = 2'(i);
+      back[i] = tile_model.process(sent);
+    end
+    if (tile_model.ambiguous != open_before || back[0].care != 8'hff || back[1].value != bytes[1])
+      fail($sformatf("the tile model cannot predict packet %h %h %h: %s", header, bytes[1], data, tile_model.ambiguous_text));
+    for (int p = 0; p < 4; p++) begin
+      if (tile_model.settings[p] != shadow[p]) begin
+        shadow[p] = tile_model.settings[p];
+        model.change_begin(p, shadow[p]);
+        changed[p] = 1;
+      end
+    end
+    return ring_post_changed(header, address, data, back[0].value, {back[2].value, back[3].value}, {back[2].care, back[3].care}, gap);
+  endfunction
+
+  // Send a packet to the tile and hold what returns to the test's own expectation as well.
+  // A header_back of -1 expects the header to return as sent.
+  task automatic tile_check(bit [7:0] header, int address, bit [15:0] data, bit [15:0] expected, bit [15:0] mask = 16'hffff,
+                            int header_back = -1);
+    int id;
+    bit [7:0] header_expected;
+    header_expected = (header_back < 0) ? header : 8'(header_back);
+    id = tile_post(header, address, data, urand(2));
+    if (ring_expect[$].header != header_expected || (ring_expect[$].expected & mask) != (expected & mask))
+      fail($sformatf("packet %h %h %h: the tile model predicts header %h data %h, the test %h %h", header, 8'(address), data,
+                     ring_expect[$].header, ring_expect[$].expected, header_expected, expected));
+    ring_wait(id);
+    if ((ring_result[id] & mask) != (expected & mask))
+      fail($sformatf("packet %h %h %h returned data %h, expected %h (mask %h)", header, 8'(address), data, ring_result[id], expected, mask));
+  endtask
+
+  // Read a partition's TAU and node 4's TILE, answered by a selected tile and returned as sent by another
+  task automatic select_probe(int node, bit answered, bit [15:0] tile_value);
+    bit [15:0] data;
+    data = 16'(rand32()) | 16'h4000;
+    tile_check(header_of(node, 0), REG_TAU, data, answered ? setting_value(shadow[node], REG_TAU) : data);
+    data = 16'(rand32()) | 16'h4000;
+    tile_check(header_of(NODE_TOP, 0), REG_TILE, data, answered ? tile_value : data);
+  endtask
+
   // Event words
   function automatic bit [31:0] event_word(int x, int y, int polarity, bit [15:0] ts);
     return {2'd0, 7'(x), 6'(y), 1'(polarity), ts};
@@ -1740,6 +1824,157 @@ module tsa_tb;
     check_drop_counts();
   endtask
 
+  // Tile selection of release 1.1 on one tile: numbering, selection, and the packets that a tile not selected passes
+  task automatic test_select();
+    bit [15:0] data;
+    bit [7:0] tile;
+    bit [7:0] other;
+    int id;
+    int ids [$];
+    bit [7:0] numbers [6] = '{8'h5A, 8'hFF, 8'h7F, 8'h00, 8'h0F, 8'hA5};
+    int nodes [5] = '{0, 1, 2, 3, NODE_ALL};
+    int top_reads [6] = '{REG_BIST_CTRL, REG_BIST_STATUS, REG_DROP_COUNT, REG_TILE, REG_SELECT, 8'h40};
+    startup();
+    frm_mode = 0;
+    ring_check_latency = RING_LATENCY;
+    tile_model = new(lanes);
+
+    // reset values
+    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
+    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);
+
+    // number the tile, which leaves with n + 1 in byte 3
+    foreach (numbers[i]) begin
+      data = {8'(rand32()), numbers[i]};
+      tile_check(header_of(NODE_TOP, 1), REG_TILE, data, {data[15:8], numbers[i] + 8'd1});
+      tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), {8'h80, numbers[i]});
+    end
+    tile = numbers[5];
+    other = 8'h3C;
+    $display("[%0t] select: tile numbered %h", $realtime, tile);
+
+    // select the tile by its number, then name every number one bit away, then all
+    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h7F, tile}, {8'h7F, tile});
+    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), {8'h00, tile});
+    select_probe(0, 1, {8'h80, tile});
+    for (int k = 0; k < 8; k++) begin
+      data = {8'h00, tile ^ 8'(1 << k)};
+      tile_check(header_of(NODE_TOP, 1), REG_SELECT, data, data);
+      select_probe(k % 4, 0, {8'h80, tile});
+    end
+    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h80, other}, {8'h80, other});
+    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), {8'h80, other});
+    select_probe(3, 1, {8'h80, tile});
+    $display("[%0t] select: SELECT names this tile, each tile one bit away, and all", $realtime);
+
+    // name another tile: packets for the partitions and node 7 pass unchanged
+    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
+    foreach (nodes[i]) begin
+      data = 16'(rand32()) | 16'h4000;
+      tile_check(header_of(nodes[i], 0), urand(REG_REWRITE + 1), data, data);
+      data = 16'(1500 + i);
+      tile_check(header_of(nodes[i], 1), REG_TAU, data, data);
+      tile_check(header_of(nodes[i], 1), 3, 16'hA55A, 16'hA55A);
+      tile_check(header_of(nodes[i], 1), REG_BIST_CTRL, 16'h0001, 16'h0001);
+    end
+
+    // node 4 passes a read of every register and a BIST request
+    foreach (top_reads[i]) begin
+      data = 16'(rand32()) | 16'h4000;
+      tile_check(header_of(NODE_TOP, 0), top_reads[i], data, data);
+    end
+    tile_check(header_of(NODE_TOP, 1), REG_BIST_CTRL, 16'h0001, 16'h0001);
+
+    // headers with bits 2:0 set, and headers for nodes 5 and 6, with data bytes that look like headers
+    tile_check(8'h9F, REG_TAU, 16'd2000, 16'd2000, 16'hffff, 8'h98);
+    data = 16'(rand32()) | 16'h4000;
+    tile_check(8'h97, REG_TAU, data, data, 16'hffff, 8'h90);
+    tile_check(8'hDF, 8'hDF, 16'hDFDF, 16'hDFDF, 16'hffff, 8'hD8);
+    tile_check(8'hD5, 8'hD5, 16'hD59F, 16'hD59F, 16'hffff, 8'hD0);
+    tile_check(8'hEF, 8'h9F, 16'h9FDF, 16'h9FDF, 16'hffff, 8'hEF);
+    tile_check(8'hE3, REG_TILE, 16'h8FF7, 16'h8FF7, 16'hffff, 8'hE3);
+
+    // byte 3 changes only in a write to TILE of node 4
+    tile_check(header_of(1, 1), REG_TILE, 16'h12FF, 16'h12FF);
+    tile_check(header_of(5, 1), REG_TILE, 16'h34FF, 16'h34FF);
+    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'h56FF, 16'h56FF);
+    $display("[%0t] select: a tile not selected passes every packet but TILE and SELECT writes", $realtime);
+
+    // TILE and SELECT writes are taken and act on the next packet, sent without an idle byte
+    ids.delete();
+    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_TILE, {8'h5C, other}, 0));
+    ids.push_back(tile_post(header_of(0, 0), REG_TAU, 16'hC3C3, 0));
+    ids.push_back(tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hC3C3, 0));
+    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_TILE, {8'h5D, tile}, 0));
+    ids.push_back(tile_post(header_of(3, 0), REG_TAU, 16'hC3C3, 0));
+    ids.push_back(tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hC3C3, 0));
+    ids.push_back(tile_post(header_of(NODE_TOP, 1), REG_SELECT, 16'h8000, 0));
+    ids.push_back(tile_post(header_of(2, 0), REG_TAU, 16'hC3C3, 0));
+    ring_settle();
+    if (ring_result[ids[0]] != {8'h5C, other + 8'd1} || ring_result[ids[1]] != 16'd1024 || ring_result[ids[2]] != {8'h00, other} ||
+        ring_result[ids[3]] != {8'h5D, tile + 8'd1} || ring_result[ids[4]] != 16'hC3C3 || ring_result[ids[5]] != 16'hC3C3 ||
+        ring_result[ids[7]] != 16'd1024)
+      fail("TILE or SELECT write did not act on the packet right behind it");
+
+    // selected again: nothing that passed reached a register or started a BIST run
+    bist_longest_run();
+    for (int p = 0; p < 4; p++) begin
+      tile_check(header_of(p, 0), REG_TAU, 16'(rand32()), 16'd1024);
+      tile_check(header_of(p, 0), 3, 16'(rand32()), setting_value(default_settings(), 3));
+      tile_check(header_of(p, 0), REG_BIST_STATUS, 16'(rand32()), 16'h0000, 16'hc0ff);
+    end
+    tile_check(header_of(NODE_TOP, 0), REG_BIST_STATUS, 16'(rand32()), 16'h0000, 16'hc003);
+    $display("[%0t] select: settings and BIST untouched by the packets passed", $realtime);
+
+    // selected by number: bits 2:0 of a header are ignored and kept, node 5's are cleared
+    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, tile}, {8'h00, tile});
+    tile_check(8'h9F, REG_TAU, 16'd2000, 16'd2000, 16'hffff, 8'h9F);
+    tile_check(header_of(1, 0), REG_TAU, 16'(rand32()), 16'd2000);
+    tile_check(8'h93, REG_TAU, 16'(rand32()), 16'd2000, 16'hffff, 8'h93);
+    tile_check(8'hDF, REG_TAU, 16'hDF00, 16'hDF00, 16'hffff, 8'hD8);
+    tile_check(8'hF5, REG_TAU, 16'h1234, 16'h1234, 16'hffff, 8'hF5);
+    tile_check(8'hC3, REG_TILE, 16'(rand32()), {8'h80, tile}, 16'hffff, 8'hC3);
+    tile_check(header_of(NODE_TOP, 0), REG_DROP_COUNT, 16'(rand32()), 16'h0000, 16'h00ff);
+    tile_check(header_of(NODE_TOP, 0), 8'h40, 16'(rand32()), 16'h0000);
+
+    // a BIST run of the frame buffers requested while selected by number
+    tile_check(header_of(NODE_TOP, 1), REG_BIST_CTRL, 16'h0001, 16'h0001);
+    bist_longest_run();
+    tile_model.bist_settle();
+    tile_check(header_of(NODE_TOP, 0), REG_BIST_STATUS, 16'(rand32()), 16'h8000, 16'hc003);
+    $display("[%0t] select: BIST of node 4 done in the tile selected by number", $realtime);
+
+    // a ring reset returns TILE and SELECT to their reset values before the first packet it admits
+    tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
+    ring_settle();
+    ring_reset(4 + urand(3));
+    tile_model.registers_reset();
+    ring_settle();
+    tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
+    tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);
+    tile_check(header_of(1, 0), REG_TAU, 16'(rand32()), 16'd1024);
+
+    // ring resets in each cycle of a packet that the tile changes or passes
+    for (int k = 0; k < 12; k++) begin
+      tile_check(header_of(NODE_TOP, 1), REG_TILE, {8'h00, tile}, {8'h00, tile + 8'd1});
+      tile_check(header_of(NODE_TOP, 1), REG_SELECT, {8'h00, other}, {8'h00, other});
+      case (k % 4)
+        0: id = tile_post(header_of(k % 3, 0), REG_TAU, 16'hDFDF, 0);
+        1: id = tile_post(header_of(NODE_TOP, 1), REG_TILE, 16'hDFDF, 0);
+        2: id = tile_post(8'hDF, 8'hDF, 16'hDFDF, 0);
+        default: id = tile_post(header_of(NODE_TOP, 0), REG_SELECT, 16'hDFDF, 0);
+      endcase
+      while (!ring_sent.exists(id)) @(negedge ring_clk);
+      repeat (k) @(negedge ring_clk);
+      ring_reset(4);
+      tile_model.registers_reset();
+      ring_settle();
+      tile_check(header_of(NODE_TOP, 0), REG_SELECT, 16'(rand32()), 16'h8000);
+      tile_check(header_of(NODE_TOP, 0), REG_TILE, 16'(rand32()), 16'h0000);
+    end
+    $display("[%0t] select: TILE and SELECT reset by ring resets, also in each cycle of a packet", $realtime);
+  endtask
+
   // Watchdog
   initial begin : watchdog
     void'($value$plusargs("limit_us=%f", limit_us));
@@ -1777,6 +2012,7 @@ module tsa_tb;
       "ring": test_ring();
       "random": test_random();
       "bistfail": test_bistfail();
+      "select": test_select();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
