diff -ruN a/tests/bist/ecr_router_bist_tb.sv b/tests/bist/ecr_router_bist_tb.sv
--- a/tests/bist/ecr_router_bist_tb.sv
+++ b/tests/bist/ecr_router_bist_tb.sv
@@ -11,7 +11,8 @@
   localparam logic [15:0] RESET_WORDS [8] = '{16'h0010, 16'h0002, 16'hFFFF, 16'hFFFF,
                                               16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000};
   localparam logic [15:0] BIST_START = 16'h0001;
-  localparam logic [15:0] PASSED = 16'h0001;
+  localparam logic [15:0] PASSED = 16'h1001;
+  localparam logic [15:0] IDLE   = 16'h1000;
 
   logic         core_clk = 1'b0;
   logic         core_rst_n = 1'b1;
@@ -125,8 +126,8 @@
 
   function automatic string describe_status(logic [15:0] status);
     string text;
-    text = $sformatf("%04h (done %b, fail %b, busy %b, frame error %b, partitions failing %b, top failing %b)",
-                     status, status[0], status[1], status[2], status[3], status[7:4], status[8]);
+    text = $sformatf("%04h (done %b, fail %b, busy %b, frame error %b, partitions failing %b, top failing %b, apply busy %b, revision %0d)",
+                     status, status[0], status[1], status[2], status[3], status[7:4], status[8], status[9], status[15:12]);
     return text;
   endfunction
 
@@ -152,8 +153,8 @@
     for (int i = 0; i < 8; i++)
       ring_words[i] = RESET_WORDS[i];
     read_status("after reset", status);
-    if (status !== 16'h0000)
-      fail($sformatf("STATUS after reset %s, expected 0000", describe_status(status)));
+    if (status !== IDLE)
+      fail($sformatf("STATUS after reset %s, expected %04h", describe_status(status), IDLE));
     $display("start-up: ring words at their reset values, STATUS %04h", status);
   endtask
 
diff -ruN a/tests/bist/run.sh b/tests/bist/run.sh
--- a/tests/bist/run.sh
+++ b/tests/bist/run.sh
@@ -109,7 +109,7 @@
 
     # Hold read bit 0 of score SRAM 5 in u_part2 at 0, which only that partition's test may report
     echo "bad SRAM: u_part2 score SRAM 5 with a stuck read bit"
-    expect_failure fault "$out/block.f" "STATUS 0043 at the end of the memory test" \
+    expect_failure fault "$out/block.f" "STATUS 1043 at the end of the memory test" \
       "+sram_fault=u_part2.u_score_bank.g_ram[5]"
     faulty=$(grep -c '^sram .*, fault injected$' "$out/bad_fault.log" 2>/dev/null)
     faulty=${faulty:-0}
