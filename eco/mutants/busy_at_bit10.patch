--- a/rtl/ecr_control_ring.sv
+++ b/rtl/ecr_control_ring.sv
@@ -56,7 +56,7 @@
       end
       ring_word[7] <= ring_din;
     end else begin
-      ring_word[7] <= {REVISION, 2'd0, apply_busy, status_sync};
+      ring_word[7] <= {REVISION, 1'b0, apply_busy, 1'b0, status_sync};
     end
   end
 
