--- a/rtl/ecr_control_ring.sv
+++ b/rtl/ecr_control_ring.sv
@@ -22,7 +22,7 @@
 
   // Metal revision of the block, read in STATUS[15:12]: 0 in releases 1.0
   // and 1.1, 1 from release 1.2 on. Each later metal-only release adds one.
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Bring status and acknowledge into the ring domain
   for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_status_sync
