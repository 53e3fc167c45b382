--- a/rtl/ecr_control_ring.sv
+++ b/rtl/ecr_control_ring.sv
@@ -101,6 +101,6 @@
   // the waiting one. With both low the next apply is always taken. The edge
   // that takes an apply loads STATUS too, so apply_edge counts, or a read
   // that starts on the next edge would show the apply as not busy.
-  assign apply_busy = apply_request || apply_pending || apply_edge;
+  assign apply_busy = apply_request;
 
 endmodule
