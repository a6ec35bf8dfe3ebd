diff -ruN a/rtl/cfm_core.sv b/rtl/cfm_core.sv
--- a/rtl/cfm_core.sv
+++ b/rtl/cfm_core.sv
@@ -60,6 +60,7 @@
   logic [POS_BITS-1:0]    next_x;
   logic [POS_BITS-1:0]    next_y;
   logic                   frame_swap;
+  logic                   retire;
   logic                   s1_valid;
   logic                   s1_frame_start;
   logic [SIG_BITS-1:0]    s1_sig;
@@ -179,6 +180,11 @@
 
   assign frame_swap = next_valid & next_frame_start;
 
+  // A frame swap always finds S1 empty, so the S2 drive is free in that cycle. It clears one bucket
+  // of the set that becomes current, at the sweep's address, so that no entry outlives 1,024 frames
+  // and its tag can never come round to a later previous-frame number.
+  assign retire = frame_swap;
+
   // S1
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -214,6 +220,7 @@
     .s1_frame_start(s1_frame_start),
     .parity(parity),
     .sweeping(sweeping),
+    .retire(retire),
     .men_a(men_a),
     .wen_a(wen_a),
     .ren_a(ren_a),
@@ -234,14 +241,14 @@
 
   cfm_clock_gate u_table_gate (
     .clk(clk),
-    .enable(s1_valid | sweeping),
+    .enable(s1_valid | sweeping | retire),
     .test_enable(scan_en),
     .gated_clk(table_clk)
   );
 
   always_ff @(posedge table_clk) begin
-    table_address <= sweeping ? sweep_address : bucket_of(s1_sig);
-    table_entry <= sweeping ? '0 : {current_frame, s1_y, s1_x, s1_sig};
+    table_address <= (sweeping | retire) ? sweep_address : bucket_of(s1_sig);
+    table_entry <= sweeping ? '0 : {retire ? FRAME_BITS'(0) : current_frame, s1_y, s1_x, s1_sig};
   end
 
   // S3
@@ -534,6 +541,7 @@
     .bist_request(bist_request),
     .bist_en(bist_en),
     .bist_finished(bist_finished),
+    .retire_step(retire & parity),
     .sweeping(sweeping),
     .address(sweep_address),
     .core_ready(core_ready)
diff -ruN a/rtl/cfm_occupancy.sv b/rtl/cfm_occupancy.sv
--- a/rtl/cfm_occupancy.sv
+++ b/rtl/cfm_occupancy.sv
@@ -2,7 +2,8 @@
 // In one cycle the bucket in S1 selects its counter, the count picks the way to write (or an
 // overflow when the bucket is full), the enables are registered and the counter is updated, so a
 // beat right behind to the same bucket sees the new count. The frame-start beat clears the whole
-// array on its way to S2 and leaves 1 in its own bucket. The sweep holds the array clear.
+// array on its way to S2 and leaves 1 in its own bucket. The sweep holds the array clear, and a
+// retire write at each frame swap enables every way of the set that becomes current.
 module cfm_occupancy
   import cfm_pkg::*;
 (
@@ -16,6 +17,7 @@
   input  logic                   s1_frame_start,
   input  logic                   parity,
   input  logic                   sweeping,
+  input  logic                   retire,
 
   output logic [WAYS-1:0]        men_a,
   output logic [WAYS-1:0]        wen_a,
@@ -45,6 +47,8 @@
   logic [WAYS-1:0]               way_hit;
   logic                          read_a;
   logic                          read_b;
+  logic                          retire_a;
+  logic                          retire_b;
 
   // Bucket copies, one for each quarter of the array
   // The copies are equal by design, so synthesis must be told to keep registers or it joins them.
@@ -127,6 +131,10 @@
   assign read_a = s1_valid & parity;
   assign read_b = s1_valid & !parity;
 
+  // The set read in the ending frame becomes current at the swap
+  assign retire_a = retire & parity;
+  assign retire_b = retire & !parity;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       men_a <= '0;
@@ -137,11 +145,11 @@
       ren_b <= 1'b0;
       overflow <= 1'b0;
     end else begin
-      men_a <= {WAYS{sweeping | read_a}} | (way_hit & {WAYS{!parity}});
-      wen_a <= {WAYS{sweeping}} | (way_hit & {WAYS{!parity}});
+      men_a <= {WAYS{sweeping | read_a | retire_a}} | (way_hit & {WAYS{!parity}});
+      wen_a <= {WAYS{sweeping | retire_a}} | (way_hit & {WAYS{!parity}});
       ren_a <= read_a;
-      men_b <= {WAYS{sweeping | read_b}} | (way_hit & {WAYS{parity}});
-      wen_b <= {WAYS{sweeping}} | (way_hit & {WAYS{parity}});
+      men_b <= {WAYS{sweeping | read_b | retire_b}} | (way_hit & {WAYS{parity}});
+      wen_b <= {WAYS{sweeping | retire_b}} | (way_hit & {WAYS{parity}});
       ren_b <= read_b;
       overflow <= s1_valid & !s1_frame_start & full;
     end
diff -ruN a/rtl/cfm_sweep.sv b/rtl/cfm_sweep.sv
--- a/rtl/cfm_sweep.sv
+++ b/rtl/cfm_sweep.sv
@@ -1,4 +1,5 @@
-// Initialization sweep of all macros after a core reset and after each BIST run.
+// Initialization sweep of all macros after a core reset and after each BIST run. Between sweeps
+// the address steps once every second frame swap and gives the bucket that the retire write clears.
 module cfm_sweep
   import cfm_pkg::*;
 (
@@ -9,6 +10,7 @@
   input  logic                   bist_request,
   input  logic                   bist_en,
   input  logic                   bist_finished,
+  input  logic                   retire_step,
 
   output logic                   sweeping,
   output logic [BUCKET_BITS-1:0] address,
@@ -31,10 +33,10 @@
     end
   end
 
-  // The address wraps to 0 as the sweep ends
+  // The address wraps to 0 as the sweep ends, and after it counts retire steps
   cfm_clock_gate u_address_gate (
     .clk(clk),
-    .enable(sweeping | bist_finished),
+    .enable(sweeping | bist_finished | retire_step),
     .test_enable(scan_en),
     .gated_clk(address_clk)
   );
