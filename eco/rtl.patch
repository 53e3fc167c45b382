diff -ruN a/rtl/ecr_control_ring.sv b/rtl/ecr_control_ring.sv
--- a/rtl/ecr_control_ring.sv
+++ b/rtl/ecr_control_ring.sv
@@ -18,6 +18,11 @@
   logic        apply_pending;
   logic [8:0]  status_sync;
   logic        apply_edge;
+  logic        apply_busy;
+
+  // Metal revision of the block, read in STATUS[15:12]: 0 in releases 1.0
+  // and 1.1, 1 from release 1.2 on. Each later metal-only release adds one.
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Bring status and acknowledge into the ring domain
   for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_status_sync
@@ -51,19 +56,23 @@
       end
       ring_word[7] <= ring_din;
     end else begin
-      ring_word[7] <= {7'd0, status_sync};
+      ring_word[7] <= {REVISION, 2'd0, apply_busy, status_sync};
     end
   end
 
   assign ring_dout = ring_word[0];
 
   // Hold the applied words
-  // The hold register has no reset. A ring reset in mid-transfer then drops
-  // only the request, and the core takes either all of the new words or none.
+  // The hold register has no reset, and its load does not look at the reset:
+  // every edge that takes an apply loads all of its words, and the request
+  // flop alone decides whether they go to the core. A ring reset that
+  // asserts on that edge, and reaches the flops at different times, then
+  // sends the core all of the new words or none of them. The register does
+  // not change while a request is out.
   assign apply_edge = ring_apply && !ring_shift && !apply_request;
 
   always_ff @(posedge clk) begin
-    if (rst_n && apply_edge) begin
+    if (apply_edge) begin
       apply_data <= {ring_word[6][1:0],
                      ring_word[5],
                      ring_word[4],
@@ -90,4 +99,12 @@
     end
   end
 
+  // An apply is busy from the edge that takes it until the core has taken it
+  // and the ring is free for the next one. While apply_request is high a new
+  // apply would be lost, and while apply_pending is high it would replace
+  // the waiting one. With both low the next apply is always taken. The edge
+  // that takes an apply loads STATUS too, so apply_edge counts, or a read
+  // that starts on the next edge would show the apply as not busy.
+  assign apply_busy = apply_request || apply_pending || apply_edge;
+
 endmodule
diff -ruN a/rtl/ecr_ingress.sv b/rtl/ecr_ingress.sv
--- a/rtl/ecr_ingress.sv
+++ b/rtl/ecr_ingress.sv
@@ -114,7 +114,10 @@
     end
   end
 
-  assign idle = first_beat && (credits == 2'd2) && (buf_free_pending == '0);
+  // Report idle only while ing_ready is low. Ready is registered, so it can
+  // still take a first beat on the edge on which block_batches rises, and
+  // the memory test must not start on that edge.
+  assign idle = first_beat && !ing_ready && (credits == 2'd2) && (buf_free_pending == '0);
 
   // Write half rows to the partitions
   always_ff @(posedge clk) begin
