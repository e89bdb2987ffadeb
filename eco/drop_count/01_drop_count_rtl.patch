diff --git a/rtl/common/tsa_pkg.sv b/rtl/common/tsa_pkg.sv
--- a/rtl/common/tsa_pkg.sv
+++ b/rtl/common/tsa_pkg.sv
@@ -47,6 +47,9 @@
   localparam logic [7:0] REG_DROP_COUNT = 8'h1A;
   localparam logic [7:0] REG_ID = 8'h1B;
 
+  // Metal revision in ID bits 15:12: 0 in releases 1.0 to 1.2, 1 from release 1.3
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   // Setting defaults after a ring reset
   localparam logic [15:0] DEFAULT_TAU = 16'd1024;
   localparam logic [15:0] DEFAULT_RETIRE_AGE = 16'd49152;
diff --git a/rtl/part/tsa_ordering.sv b/rtl/part/tsa_ordering.sv
--- a/rtl/part/tsa_ordering.sv
+++ b/rtl/part/tsa_ordering.sv
@@ -25,7 +25,8 @@
   input  logic                  bist_request,
   output logic                  bist_start,
   input  logic                  bist_running,
-  output logic                  drop_pulse
+  output logic                  drop_pulse,
+  output logic                  store_valid
 );
 
   // Decode the head
@@ -174,6 +175,7 @@
   end
 
   assign drop_pulse = drop_q;
+  assign store_valid = store_valid_q;
 
   // Check ordering invariants
   always_ff @(posedge clk) begin
diff --git a/rtl/part/tsa_part_regs.sv b/rtl/part/tsa_part_regs.sv
--- a/rtl/part/tsa_part_regs.sv
+++ b/rtl/part/tsa_part_regs.sv
@@ -17,6 +17,7 @@
   output logic [15:0]  rewrite_age,
   output logic [255:0] table_flat,
   input  logic         drop_pulse,
+  input  logic         store_valid,
   output logic         bist_request,
   input  logic         bist_start,
   input  logic         bist_running,
@@ -190,18 +191,21 @@
 
   assign bist_request = bist_request_q;
 
-  // Count dropped events in Gray code so the ring can sample each bit alone
+  // Count dropped events in Gray code so the ring can sample each bit alone.
+  // Release 1.3: the count stops at 255, and the start of a BIST run clears it.
   logic [7:0] drop_binary_q;
   logic [7:0] drop_gray_q;
   logic [7:0] drop_next;
+  logic       drop_full;
 
   assign drop_next = drop_binary_q + 8'd1;
+  assign drop_full = &drop_binary_q;
 
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n || bist_start) begin
       drop_binary_q <= 8'd0;
       drop_gray_q <= 8'd0;
-    end else if (drop_pulse) begin
+    end else if (drop_pulse && !drop_full) begin
       drop_binary_q <= drop_next;
       drop_gray_q <= drop_next ^ (drop_next >> 1);
     end
@@ -223,6 +227,16 @@
     assign drop_count[i] = ^drop_gray_sync[7:i];
   end
 
+  // Release 1.3: bring the store-valid flag into the ring domain for DROP_COUNT bit 15
+  logic store_valid_sync;
+
+  tsa_sync2 u_valid_sync (
+    .clk(ring_clk),
+    .rst_n(1'b1),
+    .d(store_valid),
+    .q(store_valid_sync)
+  );
+
   // Bring BIST status into the ring domain
   logic bist_done_sync;
   logic bist_running_sync;
@@ -273,9 +287,9 @@
     end else if (read_address == tsa_pkg::REG_BIST_STATUS) begin
       read_data = {bist_done_sync && bist_done_seen_q && !bist_pending_q, bist_running_sync, 6'd0, bist_pending_q ? 8'd0 : bist_fail_q};
     end else if (read_address == tsa_pkg::REG_DROP_COUNT) begin
-      read_data = {8'd0, drop_count};
+      read_data = {store_valid_sync, 7'd0, drop_count};
     end else if (read_address == tsa_pkg::REG_ID) begin
-      read_data = {4'd0, lanes, 6'd0, part_id};
+      read_data = {tsa_pkg::METAL_REVISION, lanes, 6'd0, part_id};
     end
   end
 
diff --git a/rtl/part/tsa_partition.sv b/rtl/part/tsa_partition.sv
--- a/rtl/part/tsa_partition.sv
+++ b/rtl/part/tsa_partition.sv
@@ -81,6 +81,7 @@
   logic                  bist_done;
   logic [7:0]            bist_fail;
   logic                  drop_pulse;
+  logic                  store_valid;
 
   tsa_ordering #(
     .SLOTS(SLOTS)
@@ -108,7 +109,8 @@
     .bist_request(bist_request),
     .bist_start(bist_start),
     .bist_running(bist_running),
-    .drop_pulse(drop_pulse)
+    .drop_pulse(drop_pulse),
+    .store_valid(store_valid)
   );
 
   // Store timestamps
@@ -293,6 +295,7 @@
     .table_flat(table_flat),
     .bist_request(bist_request),
     .drop_pulse(drop_pulse),
+    .store_valid(store_valid),
     .bist_start(bist_start),
     .bist_running(bist_running),
     .bist_done(bist_done),
diff --git a/rtl/top/tsa_evt_router.sv b/rtl/top/tsa_evt_router.sv
--- a/rtl/top/tsa_evt_router.sv
+++ b/rtl/top/tsa_evt_router.sv
@@ -186,7 +186,7 @@
   assign frame_busy = busy_q;
   assign frame_start = frame_start_q;
 
-  // Count dropped reserved words in Gray code for the ring side
+  // Count dropped reserved words in Gray code for the ring side, stopping at 255 (release 1.3)
   logic [7:0] drop_count_q;
   logic [7:0] drop_count_next;
   logic [7:0] drop_gray_q;
@@ -197,7 +197,7 @@
     if (!rst_n) begin
       drop_count_q <= 8'd0;
       drop_gray_q <= 8'd0;
-    end else if (drop) begin
+    end else if (drop && !(&drop_count_q)) begin
       drop_count_q <= drop_count_next;
       drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
     end
