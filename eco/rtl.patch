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
@@ -51,7 +56,7 @@
       end
       ring_word[7] <= ring_din;
     end else begin
-      ring_word[7] <= {7'd0, status_sync};
+      ring_word[7] <= {REVISION, 2'd0, apply_busy, status_sync};
     end
   end
 
@@ -90,4 +95,12 @@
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
