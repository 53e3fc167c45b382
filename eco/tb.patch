diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -83,7 +83,7 @@
    "+test=stall",
    "+test=backpressure",
    "+test=reset_core",
-   "+test=reset_ring",
+   "+test=reset_ring +then=status",
    "+test=reset_all",
    "+test=ring_bist",
    "+test=bist_fail +sram_fault=u_part2",
diff -ruN a/tb/ecr_router_tb.sv b/tb/ecr_router_tb.sv
--- a/tb/ecr_router_tb.sv
+++ b/tb/ecr_router_tb.sv
@@ -20,6 +20,10 @@
   localparam logic [15:0] RESET_WORDS [8] = '{16'h0010, 16'h0002, 16'hFFFF, 16'hFFFF,
                                               16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000};
 
+  // STATUS fields of release 1.2
+  localparam logic [15:0] REVISION_BITS = 16'h1000;
+  localparam logic [15:0] APPLY_BUSY = 16'h0200;
+
   // Stimulus kinds
   localparam int SOFTMAX = 0;
   localparam int UNIFORM = 1;
@@ -134,6 +138,7 @@
 
   // Run state
   string test_name = "";
+  string then_name = "";
   int seed = 1;
   int error_count = 0;
   string first_error = "";
@@ -750,6 +755,8 @@
     wait_ring(5);
   endtask
 
+  // Every run but the status run reads STATUS at least 12 ring edges after the
+  // last apply, with the core out of reset, so APPLY_BUSY is expected at 0.
   task automatic check_status(string context_text, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
     logic [15:0] status;
     ring_read(context_text, status);
@@ -759,6 +766,166 @@
       $display("cycle %0d: %s: STATUS %04h as expected", cycle, context_text, status);
   endtask
 
+  // Ring model of the status run
+  // The bench follows every ring edge from the ports, with the eight words,
+  // STATUS as it should load and the apply handshake. A core out of reset is
+  // taken to acknowledge within one ring period, and the acknowledge crosses
+  // back through two ring stages. An edge therefore sees as the acknowledge the
+  // request of three edges before, if core_rst_n was high two edges before.
+  // The status run moves core_rst_n only just after a ring edge, so that each
+  // edge sees it settled.
+  bit ring_follow = 0;
+  logic [15:0] model_words [8];
+  logic [15:0] model_known [8];
+  logic [15:0] model_held [7];
+  bit model_request = 0;
+  bit model_pending = 0;
+  bit [1:0] acknowledge_history = 2'b00;
+  logic [1:0] model_reset_stages = 2'b00;
+  logic [8:0] core_bits = '0;
+  logic [8:0] core_bits_known = '1;
+  int applies_taken = 0;
+  int applies_sent = 0;
+
+  // Start following from an idle ring
+  task automatic follow_ring();
+    for (int i = 0; i < 8; i++) begin
+      model_words[i] = ring_words[i];
+      model_known[i] = 16'hFFFF;
+    end
+    model_known[7] = 16'h0000;
+    model_request = 0;
+    model_pending = 0;
+    acknowledge_history = 2'b00;
+    ring_follow = 1;
+  endtask
+
+  // Copy the followed words into the words that the ring tasks check
+  task automatic adopt_model_words();
+    for (int i = 0; i < 8; i++)
+      ring_words[i] = model_words[i];
+  endtask
+
+  // Note an apply as the core takes it
+  function automatic void send_model_apply();
+    ecr_config_t applied;
+    applied.capacity = model_held[0][4:0];
+    applied.topk = model_held[1][2:0];
+    applied.active = {model_held[5], model_held[4], model_held[3], model_held[2]};
+    config_before = config_now;
+    config_now = applied;
+    config_window_end = cycle + APPLY_WINDOW;
+    config_uncertain = 0;
+    if (model_held[6][0])
+      bist_watch = 1;
+    applies_sent++;
+    $display("cycle %0d: apply sent to the core, %s control %04h", cycle, describe_config(applied), model_held[6]);
+  endfunction
+
+  // Follow the ring's reset synchronizer, which releases on the second edge
+  always @(negedge ring_rst_n)
+    model_reset_stages = 2'b00;
+
+  // Follow each ring edge
+  always @(posedge ring_side_clk) begin
+    bit in_reset;
+    bit busy;
+    bit acknowledge;
+    bit request;
+    in_reset = !model_reset_stages[1];
+    model_reset_stages = ring_rst_n ? {model_reset_stages[0], 1'b1} : 2'b00;
+    if (ring_follow) begin
+      // Take APPLY_BUSY from the handshake before the edge, or an apply on it
+      busy = model_request || model_pending || ring_apply;
+      acknowledge = acknowledge_history[1];
+      request = model_request;
+
+      // Step the handshake
+      if (in_reset) begin
+        request = 0;
+        model_pending = 0;
+      end else if (ring_apply && !ring_shift && !model_request) begin
+        for (int i = 0; i < 7; i++)
+          model_held[i] = model_words[i];
+        request = !acknowledge;
+        model_pending = acknowledge;
+        applies_taken++;
+        if (acknowledge)
+          $display("cycle %0d: apply taken, waiting for the acknowledge to clear", cycle);
+        else
+          $display("cycle %0d: apply taken", cycle);
+      end else if (ring_apply && !ring_shift) begin
+        $display("cycle %0d: apply not taken, the request is out", cycle);
+      end else if (model_request && acknowledge) begin
+        request = 0;
+      end else if (model_pending && !acknowledge) begin
+        request = 1;
+        model_pending = 0;
+      end
+
+      // Step the words
+      if (in_reset) begin
+        for (int i = 0; i < 8; i++) begin
+          model_words[i] = RESET_WORDS[i];
+          model_known[i] = 16'hFFFF;
+        end
+      end else if (ring_shift) begin
+        for (int i = 0; i < 7; i++) begin
+          model_words[i] = model_words[i + 1];
+          model_known[i] = model_known[i + 1];
+        end
+        model_words[7] = ring_din;
+        model_known[7] = 16'hFFFF;
+      end else begin
+        model_words[7] = REVISION_BITS | (busy ? APPLY_BUSY : 16'h0000) | 16'(core_bits);
+        model_known[7] = 16'hFE00 | 16'(core_bits_known);
+      end
+
+      if (request && !model_request)
+        send_model_apply();
+      acknowledge_history = {acknowledge_history[0], model_request && core_rst_n};
+      model_request = request;
+    end
+  end
+
+  // Check ring_dout against the followed word 0
+  always @(negedge ring_side_clk) begin
+    if (ring_follow && ((ring_dout ^ model_words[0]) & model_known[0]) !== 16'h0000)
+      report_error($sformatf("ring_dout %04h, the ring model expected %04h in bits %04h",
+                             ring_dout, model_words[0], model_known[0]));
+  end
+
+  // Drive one edge of a hand-made ring sequence
+  task automatic ring_step(bit shift, bit apply, logic [15:0] din = 16'h0000);
+    @(negedge ring_side_clk);
+    ring_shift = shift;
+    ring_apply = apply;
+    ring_din = din;
+  endtask
+
+  // Move core_rst_n 300 ps after a ring edge
+  task automatic set_core_reset(bit held);
+    @(posedge ring_side_clk);
+    #0.3;
+    core_rst_n = !held;
+    if (held)
+      note_core_reset();
+    $display("cycle %0d: core reset %s after a ring edge", cycle, held ? "asserted" : "released");
+  endtask
+
+  // Checks of the status run
+  task automatic expect_busy(string context_text, logic [15:0] status, bit busy);
+    if (status[9] !== busy)
+      report_error($sformatf("%s: APPLY_BUSY %b in STATUS %04h, expected %b", context_text, status[9], status, busy));
+    else
+      $display("cycle %0d: %s: APPLY_BUSY %b as expected", cycle, context_text, busy);
+  endtask
+
+  task automatic expect_count(string context_text, int actual, int expected);
+    if (actual != expected)
+      report_error($sformatf("%s: %0d, expected %0d", context_text, actual, expected));
+  endtask
+
   // Resets
   task automatic note_core_reset();
     if (cycle <= config_window_end) begin
@@ -963,7 +1130,7 @@
     config_before = RESET_CONFIG;
     config_uncertain = 0;
     wait_ring(12);
-    check_status("after power-up", 16'h0000);
+    check_status("after power-up", 16'h1000);
   endtask
 
   // Poll STATUS until BIST_DONE, then check the whole word once every bit has crossed
@@ -1184,14 +1351,14 @@
     queue_batch(FEW_VALUES);
     wait_beat(1, 10);
     wait_ring(12);
-    check_status("after a misframed batch", 16'h0008);
+    check_status("after a misframed batch", 16'h1008);
 
     // Reset mid-ingress, 1 ps after an edge
     keep_queued(3);
     wait_beat(2, 517);
     core_reset_pulse(fractions[0], 0.0);
     wait_ring(12);
-    check_status("after core reset", 16'h0000);
+    check_status("after core reset", 16'h1000);
     wait_done(batches_done + 1, 6000);
 
     // Reset while the combine stream is mid-batch
@@ -1224,7 +1391,7 @@
     end
     stop_ingress();
     wait_drain(10000);
-    check_status("at the end", 16'h0000);
+    check_status("at the end", 16'h1000);
   endtask
 
   task automatic run_reset_ring();
@@ -1271,7 +1438,7 @@
       ring_read("first access after ring reset", status);
     end
     wait_drain(20000);
-    check_status("at the end", 16'h0000);
+    check_status("at the end", 16'h1000);
   endtask
 
   task automatic run_reset_all();
@@ -1320,7 +1487,7 @@
       join
       ring_read("first access after both resets", status);
       wait_ring(12);
-      check_status("after both resets", 16'h0000);
+      check_status("after both resets", 16'h1000);
       wait_done(batches_done + 1, 6000);
     end
     stop_ingress();
@@ -1362,7 +1529,7 @@
     for (int i = 0; i < 8; i++)
       ring_words[i] = words_in[i];
     wait_ring(2);
-    check_status("STATUS after a pattern was shifted into word 7", 16'h0000);
+    check_status("STATUS after a pattern was shifted into word 7", 16'h1000);
     ring_write(RESET_CONFIG, 16'h0000, 0);
 
     // Change the configuration between batches
@@ -1388,17 +1555,17 @@
     $display("cycle %0d: words shifted with ring_apply high", cycle);
     wait_beat(2, 10);
     wait_ring(12);
-    check_status("after a misframed batch", 16'h0008);
+    check_status("after a misframed batch", 16'h1008);
     wait_beat(2, 200);
     configure(cfg_b, 16'h0002);
     wait_ring(12);
-    check_status("after CLEAR_FRAME_ERR", 16'h0000);
+    check_status("after CLEAR_FRAME_ERR", 16'h1000);
 
     // Request the memory test in mid-batch
     phase = "memory test";
     wait_beat(3, 300);
     configure(cfg_b, 16'h0001);
-    wait_bist_done(3, 16'h0001, done_seen);
+    wait_bist_done(3, 16'h1001, done_seen);
     wait (bist_resume_cycle >= 0 || cycle > done_seen + 2000);
     if (bist_resume_cycle < 0)
       report_error("ingress did not resume after the memory test");
@@ -1408,7 +1575,7 @@
     else
       $display("cycle %0d: ingress resumed after the memory test at cycle %0d", cycle, bist_resume_cycle);
     wait_drain(20000);
-    check_status("after traffic resumed", 16'h0001);
+    check_status("after traffic resumed", 16'h1001);
 
     // Start a second test while idle, which clears BIST_DONE first
     phase = "second memory test";
@@ -1419,14 +1586,14 @@
     ring_apply_now();
     bist_watch = 0;
     wait_ring(12);
-    check_status("second memory test running", 16'h0004);
-    wait_bist_done(-1, 16'h0001, done_seen);
+    check_status("second memory test running", 16'h1004);
+    wait_bist_done(-1, 16'h1001, done_seen);
 
     // Clear the result with a core reset
     phase = "core reset after memory test";
     core_reset_pulse(0.6, 0.0);
     wait_ring(12);
-    check_status("after core reset", 16'h0000);
+    check_status("after core reset", 16'h1000);
   endtask
 
   // Give the STATUS fail bits of the SRAMs that +sram_fault names
@@ -1450,7 +1617,7 @@
       report_error("no +sram_fault=NAME given, so no SRAM can fail");
       return;
     end
-    result = 16'h0003 | fault_status_bits(fault_name);
+    result = 16'h1003 | fault_status_bits(fault_name);
     $display("SRAMs with %s in their path hold read bit 0 at 0, STATUS %04h expected after each test", fault_name, result);
 
     // Run a test, which must find the fault
@@ -1461,7 +1628,7 @@
     ring_apply_now();
     bist_watch = 0;
     wait_ring(12);
-    check_status("first memory test running", 16'h0004);
+    check_status("first memory test running", 16'h1004);
     if (ing_ready !== 1'b0)
       report_error("ing_ready high at the batch boundary during the memory test");
     wait_bist_done(-1, result, done_seen);
@@ -1481,14 +1648,14 @@
     ring_apply_now();
     bist_watch = 0;
     wait_ring(12);
-    check_status("repeated memory test running", 16'h0004);
+    check_status("repeated memory test running", 16'h1004);
     wait_bist_done(-1, result, done_seen);
 
     // Clear the result with a core reset
     phase = "core reset after a failed test";
     core_reset_pulse(0.4, 0.0);
     wait_ring(12);
-    check_status("after core reset", 16'h0000);
+    check_status("after core reset", 16'h1000);
   endtask
 
   task automatic run_shift();
@@ -1612,6 +1779,317 @@
     wait_drain(10000);
   endtask
 
+  task automatic run_status();
+    localparam int HELD_POLLS = 5;
+    logic [15:0] status;
+    logic [15:0] words_in [];
+    logic [15:0] words_out [];
+    logic [15:0] after_last;
+    logic [7:0] busy_seen;
+    bit aborted;
+    longint done_seen;
+    int taken_before;
+    int sent_before;
+    int polls;
+    ecr_config_t cfg;
+
+    // Read the new fields, also over a word 7 of ones
+    phase = "REVISION";
+    follow_ring();
+    check_status("REVISION 1, bits 11 and 10 at 0", 16'h1000);
+    words_in = new[8];
+    for (int i = 0; i < 7; i++)
+      words_in[i] = ring_words[i];
+    words_in[7] = 16'hFFFF;
+    ring_shift_words(words_in, words_out, after_last, aborted);
+    ring_words[7] = 16'hFFFF;
+    check_status("STATUS reloaded over a word 7 of ones", 16'h1000);
+
+    // Read APPLY_BUSY at each distance from a lone apply
+    // The edge that takes the apply already loads 1, so a read that begins on
+    // the next edge shows the apply as busy.
+    phase = "APPLY_BUSY after one apply";
+    cfg = '{capacity: 5'd6, topk: 3'd2, active: 64'hFFFF_FFFF_FFFF_7FFF};
+    ring_write(cfg, 16'h0000, 0);
+    sent_before = applies_sent;
+    for (int idle = 0; idle < 8; idle++) begin
+      ring_step(0, 1);
+      repeat (idle)
+        ring_step(0, 0);
+      ring_read($sformatf("read %0d edges after an apply", idle), status);
+      busy_seen[idle] = status[9];
+      if (idle == 0)
+        expect_busy("read that begins on the edge after an apply", status, 1);
+      wait_ring(4);
+    end
+    $display("cycle %0d: APPLY_BUSY read %b at 7 down to 0 edges after an apply", cycle, busy_seen);
+    if (busy_seen !== 8'b0000_1111)
+      report_error($sformatf("APPLY_BUSY read %b at 7 down to 0 edges after an apply, expected 00001111", busy_seen));
+    expect_count("applies sent of eight", applies_sent - sent_before, 8);
+
+    // Apply again on the last edge of the request, which is lost
+    // Two shifts between the applies put 0001 into CONTROL, so a second apply
+    // that was taken would start a memory test.
+    phase = "apply while the request is out";
+    cfg = '{capacity: 5'd11, topk: 3'd3, active: 64'hCCCC_3333_F0F0_0F0F};
+    ring_write(cfg, 16'h0000, 0);
+    taken_before = applies_taken;
+    sent_before = applies_sent;
+    ring_step(0, 1);
+    ring_step(1, 0, 16'h0001);
+    ring_step(1, 0, 16'h0000);
+    ring_step(0, 1);
+    ring_step(0, 0);
+    adopt_model_words();
+    expect_count("applies taken of two", applies_taken - taken_before, 1);
+    wait_ring(12);
+    check_status("no memory test after the lost apply", 16'h1000);
+    expect_count("applies sent of two", applies_sent - sent_before, 1);
+    wait_ring(25);
+    queue_batch(SOFTMAX);
+    wait_drain(10000);
+
+    // Apply while the acknowledge clears, which waits and is sent after it
+    phase = "apply while the acknowledge clears";
+    cfg = '{capacity: 5'd2, topk: 3'd4, active: 64'h0001_0009_2222_1111};
+    ring_write(cfg, 16'h0000, 0);
+    taken_before = applies_taken;
+    sent_before = applies_sent;
+    ring_step(0, 1);
+    ring_step(1, 0, 16'h00A5);
+    ring_step(1, 0, 16'h0000);
+    ring_step(1, 0, 16'h5A5A);
+    ring_step(0, 1);
+    ring_step(0, 0);
+    adopt_model_words();
+    ring_read("read while the second apply waits", status);
+    expect_busy("second apply waiting", status, 1);
+    expect_count("applies taken of two", applies_taken - taken_before, 2);
+    expect_count("applies sent of two", applies_sent - sent_before, 2);
+    wait_ring(25);
+    queue_batch(UNIFORM);
+    wait_drain(10000);
+
+    // Apply while the acknowledge clears, then once more, which replaces the waiting words
+    // The waiting words hold BIST_START, and the replacing ones hold in CONTROL
+    // the STATUS that the second apply loaded, so no memory test may start.
+    phase = "apply that replaces a waiting one";
+    cfg = '{capacity: 5'd13, topk: 3'd3, active: 64'h0003_0005_00FF_FF00};
+    ring_write(cfg, 16'h0000, 0);
+    taken_before = applies_taken;
+    sent_before = applies_sent;
+    ring_step(0, 1);
+    ring_step(1, 0, 16'h0F0F);
+    ring_step(1, 0, 16'h0001);
+    ring_step(1, 0, 16'h3C3C);
+    ring_step(0, 1);
+    ring_step(1, 0, 16'h0000);
+    ring_step(0, 1);
+    ring_step(0, 0);
+    adopt_model_words();
+    ring_read("read after the replacing apply", status);
+    expect_busy("replacing apply sent", status, 1);
+    expect_count("applies taken of three", applies_taken - taken_before, 3);
+    expect_count("applies sent of three", applies_sent - sent_before, 2);
+    wait_ring(12);
+    check_status("no memory test after the replaced apply", 16'h1000);
+    wait_ring(25);
+    queue_batch(FEW_VALUES);
+    wait_drain(10000);
+
+    // Start a memory test once APPLY_BUSY has read 0
+    phase = "BIST_START once";
+    ring_write(config_now, 16'h0001, 0);
+    check_status("before BIST_START", 16'h1000);
+    core_bits_known = 9'h1F8;
+    ring_step(0, 1);
+    ring_step(0, 0);
+    wait_bist_done(-1, 16'h1001, done_seen);
+    core_bits = 9'h001;
+    core_bits_known = '1;
+
+    // Read on for longer than a test takes, to see that no second one starts
+    for (int i = 0; i < 8; i++) begin
+      wait_ring(50);
+      check_status("BIST_DONE kept", 16'h1001);
+    end
+
+    // Clear FRAME_ERR once APPLY_BUSY has read 0
+    phase = "CLEAR_FRAME_ERR once";
+    core_bits_known = 9'h1F7;
+    queue_batch(SOFTMAX);
+    frame_error_beat[batch_count - 1] = 700;
+    wait_drain(10000);
+    wait_ring(12);
+    core_bits = 9'h009;
+    core_bits_known = '1;
+    check_status("after a misframed batch", 16'h1009);
+    ring_write(config_now, 16'h0002, 0);
+    check_status("before CLEAR_FRAME_ERR", 16'h1009);
+    core_bits_known = 9'h1F7;
+    ring_step(0, 1);
+    ring_step(0, 0);
+    wait_ring(12);
+    core_bits = 9'h001;
+    core_bits_known = '1;
+    check_status("after CLEAR_FRAME_ERR", 16'h1001);
+
+    // Misframe another batch, which sets FRAME_ERR again for good
+    core_bits_known = 9'h1F7;
+    queue_batch(UNIFORM);
+    frame_error_beat[batch_count - 1] = 300;
+    wait_drain(10000);
+    wait_ring(12);
+    core_bits = 9'h009;
+    core_bits_known = '1;
+    check_status("second misframed batch after one clear", 16'h1009);
+    wait_ring(60);
+    check_status("FRAME_ERR kept", 16'h1009);
+
+    // Read with ring_apply high, which counts as shifts alone
+    phase = "ring_apply high while shifting";
+    ring_write(config_now, 16'h0001, 0);
+    taken_before = applies_taken;
+    shift_with_apply = 1;
+    ring_read("read with ring_apply high", status);
+    shift_with_apply = 0;
+    expect_busy("read with ring_apply high", status, 0);
+    expect_count("applies taken while shifting", applies_taken - taken_before, 0);
+    wait_ring(12);
+    check_status("no memory test after shifts with ring_apply high", 16'h1009);
+
+    // Apply between the shifts of a read
+    // After six shifts word 0 holds CONTROL, word 1 the STATUS being read and
+    // words 2 to 6 the first five words shifted back in. The apply takes them
+    // where they stand, and the STATUS that it loads ends in word 5.
+    phase = "apply between the shifts of a read";
+    cfg = '{capacity: 5'd3, topk: 3'd2, active: 64'hF0F0_FF00_0F0F_00FF};
+    ring_write(cfg, 16'h000C, 0);
+    taken_before = applies_taken;
+    for (int word = 0; word < 8; word++) begin
+      if (word == 6)
+        ring_step(0, 1);
+      ring_step(1, 0, ring_words[word]);
+    end
+    ring_step(0, 0);
+    adopt_model_words();
+    $display("cycle %0d: word 5 holds %04h, the STATUS loaded by the apply", cycle, ring_words[5]);
+    ring_read("read after an apply between shifts", status);
+    expect_busy("apply between shifts sent", status, 1);
+    expect_count("applies taken between shifts", applies_taken - taken_before, 1);
+    wait_ring(25);
+    queue_batch(SOFTMAX);
+    wait_drain(10000);
+
+    // Reset the ring at each edge of a handshake, then apply once APPLY_BUSY has read 0
+    for (int offset = 0; offset < 6; offset++) begin
+      phase = $sformatf("ring reset %0d edges after an apply", offset);
+      cfg = random_config();
+      cfg.capacity = 5'($urandom_range(16, 1));
+      ring_write(cfg, 16'h0000, 0);
+      ring_step(0, 1);
+      repeat (offset + 1)
+        ring_step(0, 0);
+      ring_reset_pulse(0.3);
+      ring_read("first access after ring reset", status);
+      if (status !== 16'h0000)
+        report_error($sformatf("first access after ring reset: STATUS %04h, expected the reset value 0000", status));
+      check_status("after ring reset", 16'h1009);
+      wait_ring(25);
+      queue_batch(UNIFORM);
+      wait_drain(10000);
+
+      cfg = random_config();
+      cfg.capacity = 5'($urandom_range(16, 1));
+      ring_write(cfg, 16'h0000, 0);
+      check_status("before the next apply", 16'h1009);
+      sent_before = applies_sent;
+      ring_step(0, 1);
+      ring_step(0, 0);
+      wait_ring(25);
+      expect_count("applies sent after ring reset", applies_sent - sent_before, 1);
+      queue_batch(SOFTMAX);
+      wait_drain(10000);
+    end
+
+    // Reset the ring while an apply waits, which drops it
+    // The waiting words hold BIST_START, so no memory test may start.
+    phase = "ring reset while an apply waits";
+    ring_write(config_now, 16'h0000, 0);
+    taken_before = applies_taken;
+    sent_before = applies_sent;
+    ring_step(0, 1);
+    ring_step(1, 0, 16'h0000);
+    ring_step(1, 0, 16'h0001);
+    ring_step(1, 0, 16'h0000);
+    ring_step(0, 1);
+    ring_step(0, 0);
+    ring_reset_pulse(0.3);
+    ring_read("first access after ring reset", status);
+    expect_count("applies taken before ring reset", applies_taken - taken_before, 2);
+    expect_count("applies sent before ring reset", applies_sent - sent_before, 1);
+    wait_ring(12);
+    check_status("no memory test from the dropped apply", 16'h1009);
+
+    // Hold the core in reset, apply and poll APPLY_BUSY as a host would
+    // The acknowledge waits for the core, so APPLY_BUSY must read 1 from the
+    // edge after the apply until the core is released and has taken the
+    // words. The bench releases the core after the fifth poll and makes the
+    // next apply once APPLY_BUSY has read 0.
+    phase = "apply held off by a core reset";
+    cfg = '{capacity: 5'd5, topk: 3'd3, active: 64'h0FF0_F00F_3C3C_C3C3};
+    ring_write(cfg, 16'h0000, 0);
+    check_status("before the core reset", 16'h1009);
+    taken_before = applies_taken;
+    sent_before = applies_sent;
+    core_bits_known = 9'h1F6;
+    set_core_reset(1);
+    ring_step(0, 1);
+    polls = 0;
+    do begin
+      if (polls == HELD_POLLS)
+        set_core_reset(0);
+      else if (polls > 0)
+        wait_ring(10);
+      ring_read($sformatf("poll %0d after the held apply", polls + 1), status);
+      if (polls == 0) begin
+        core_bits = 9'h000;
+        core_bits_known = '1;
+        expect_busy("read that begins on the edge after the held apply", status, 1);
+      end else if (polls < HELD_POLLS) begin
+        expect_busy("poll with the core in reset", status, 1);
+      end
+      polls++;
+    end while (status[9] === 1'b1 && polls < HELD_POLLS + 6);
+    if (status[9] !== 1'b0)
+      report_error($sformatf("APPLY_BUSY still 1 at poll %0d, the core was released before poll %0d", polls, HELD_POLLS + 1));
+    else
+      $display("cycle %0d: APPLY_BUSY read 0 at poll %0d, the core was released before poll %0d", cycle, polls, HELD_POLLS + 1);
+
+    // Apply BIST_START once APPLY_BUSY has read 0, which must act once
+    phase = "BIST_START after a held apply";
+    cfg = '{capacity: 5'd9, topk: 3'd2, active: 64'h5A5A_A5A5_FF00_00FF};
+    ring_write(cfg, 16'h0001, 0);
+    core_bits_known = 9'h1F8;
+    ring_step(0, 1);
+    ring_step(0, 0);
+
+    // Release the core here if APPLY_BUSY read 0 while it was held
+    if (!core_rst_n)
+      set_core_reset(0);
+    expect_count("applies taken of the held and the next apply", applies_taken - taken_before, 2);
+    expect_count("applies sent of the held and the next apply", applies_sent - sent_before, 2);
+    wait_bist_done(-1, 16'h1001, done_seen);
+    core_bits = 9'h001;
+    core_bits_known = '1;
+    for (int i = 0; i < 8; i++) begin
+      wait_ring(50);
+      check_status("BIST_DONE kept after the held apply", 16'h1001);
+    end
+    queue_batch(SOFTMAX);
+    wait_drain(10000);
+  endtask
+
   initial begin
     real period;
     for (int i = 0; i < MAX_BATCHES; i++)
@@ -1635,6 +2113,10 @@
       "ring_bist": watchdog_ns = 400000.0;
       default: watchdog_ns = 100000.0;
     endcase
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
+    if (then_name != "")
+      watchdog_ns = watchdog_ns + 100000.0;
 
     start_up();
     case (test_name)
@@ -1649,8 +2131,19 @@
       "ring_bist": run_ring_bist();
       "bist_fail": run_bist_fail();
       "shift": run_shift();
+      "status": run_status();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
+
+    // Run the status test after another from a fresh start, because
+    // sign-off takes at most 12 runs
+    if (then_name == "status") begin
+      $display("then %s", then_name);
+      start_up();
+      run_status();
+    end else if (then_name != "") begin
+      report_error($sformatf("unknown test %s after %s", then_name, test_name));
+    end
     finish_run();
   end
 
diff -ruN a/tests/bench/run.sh b/tests/bench/run.sh
--- a/tests/bench/run.sh
+++ b/tests/bench/run.sh
@@ -63,7 +63,7 @@
 # Run every entry, each from its own random start
 start_seed=11
 for run in "test=workload" "test=random seed=1" "test=random seed=2" "test=special" \
-           "test=stall" "test=backpressure" "test=reset_core" "test=reset_ring" \
+           "test=stall" "test=backpressure" "test=reset_core" "test=reset_ring then=status" \
            "test=reset_all" "test=ring_bist" "test=bist_fail sram_fault=u_part2" "test=shift"; do
   args=""
   for word in $run; do
diff -ruN a/tests/unit/ecr_control_ring_tb.sv b/tests/unit/ecr_control_ring_tb.sv
--- a/tests/unit/ecr_control_ring_tb.sv
+++ b/tests/unit/ecr_control_ring_tb.sv
@@ -4,6 +4,9 @@
 
 module ecr_control_ring_tb;
 
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam int BUSY_BIT = 9;
+
   logic        ring_clk;
   logic        core_clk;
   logic        ring_rst_n;
@@ -26,6 +29,9 @@
   int          errors;
   int          bist_pulses;
   int          clear_pulses;
+  int          deliveries;
+  logic        apply_waiting;
+  logic [6:0]  status_top_loaded;
 
   ecr_reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_n_out(ring_rst_sync_n));
   ecr_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_rst_sync_n));
@@ -72,16 +78,83 @@
     if (clear_frame_error) clear_pulses++;
   end
 
+  // Follow STATUS[15:9] from the ports
+  // An edge without shift takes an apply while apply_request is low. The apply
+  // waits while the acknowledge of the one before clears and stops waiting when
+  // apply_request rises. An edge without shift loads APPLY_BUSY as
+  // apply_request or a waiting apply before the edge, or ring_apply on it.
+  always @(posedge ring_clk) begin
+    if (!ring_rst_sync_n) begin
+      apply_waiting = 1'b0;
+      status_top_loaded = 7'd0;
+    end else begin
+      if (!ring_shift)
+        status_top_loaded = {REVISION, 2'b00, apply_request || apply_waiting || ring_apply};
+      if (ring_apply && !ring_shift && !apply_request)
+        apply_waiting = 1'b1;
+    end
+  end
+
+  always @(posedge apply_request) begin
+    apply_waiting = 1'b0;
+    deliveries++;
+  end
+
   // Shift eight words through the ring, reading what comes out
-  task automatic shift_words(input logic [15:0] words_in [8], output logic [15:0] words_out [8]);
+  // Each read also checks REVISION, the zero bits and APPLY_BUSY of the STATUS
+  // it shifts out against the word that the last edge without shift loaded.
+  task automatic shift_words(input logic [15:0] words_in [8], output logic [15:0] words_out [8],
+                             input bit apply_high = 1'b0);
+    logic [6:0] expected_top;
     for (int word = 0; word < 8; word++) begin
       @(negedge ring_clk);
+      if (word == 0) expected_top = status_top_loaded;
       ring_shift = 1'b1;
+      ring_apply = apply_high;
       ring_din   = words_in[word];
       words_out[word] = ring_dout;
     end
     @(negedge ring_clk);
     ring_shift = 1'b0;
+    ring_apply = 1'b0;
+    if (words_out[7][15:9] !== expected_top) begin
+      $error("STATUS %h: bits 15 to 9 read %b, expected %b", words_out[7], words_out[7][15:9], expected_top);
+      errors++;
+    end
+  endtask
+
+  // Apply, leave some edges without shift, then read
+  task automatic apply_and_read(input int idle_edges, input logic [15:0] words_in [8], output logic [15:0] words_out [8]);
+    @(negedge ring_clk);
+    ring_apply = 1'b1;
+    if (idle_edges > 0) begin
+      @(negedge ring_clk);
+      ring_apply = 1'b0;
+      repeat (idle_edges - 1) @(negedge ring_clk);
+    end
+    shift_words(words_in, words_out);
+  endtask
+
+  // Drive one edge of a hand-made sequence
+  task automatic ring_edge(input bit shift, input bit apply, input logic [15:0] din = 16'h0000);
+    @(negedge ring_clk);
+    ring_shift = shift;
+    ring_apply = apply;
+    ring_din   = din;
+  endtask
+
+  task automatic expect_busy(input string what, input logic [15:0] status, input bit busy);
+    if (status[BUSY_BIT] !== busy) begin
+      $error("%s: APPLY_BUSY read %b in STATUS %h, expected %b", what, status[BUSY_BIT], status, busy);
+      errors++;
+    end
+  endtask
+
+  task automatic expect_count(input string what, input int actual, input int expected);
+    if (actual != expected) begin
+      $error("%s: %0d, expected %0d", what, actual, expected);
+      errors++;
+    end
   endtask
 
   task automatic apply_words();
@@ -110,9 +183,15 @@
   initial begin
     logic [15:0] written [8];
     logic [15:0] read [8];
+    logic [6:0]  busy_seen;
+    int          deliveries_before;
+    int          starts_before;
+    int          clears_before;
+    int          polls;
     errors       = 0;
     bist_pulses  = 0;
     clear_pulses = 0;
+    deliveries   = 0;
     ring_shift   = 1'b0;
     ring_apply   = 1'b0;
     ring_din     = '0;
@@ -132,7 +211,7 @@
     expect_word("TOPK", read[1], 16'd2);
     for (int word = 2; word < 6; word++) expect_word("ACTIVE", read[word], 16'hFFFF);
     expect_word("CONTROL", read[6], 16'd0);
-    expect_word("STATUS", read[7], 16'd0);
+    expect_word("STATUS", read[7], 16'h1000);
     expect_config("reset", 5'd16, 3'd2, '1);
 
     // Write and apply a configuration
@@ -149,7 +228,7 @@
     repeat (6) @(posedge ring_clk);
     shift_words(written, read);
     for (int word = 0; word < 7; word++) expect_word("readback", read[word], written[word]);
-    expect_word("STATUS", read[7], 16'h01A5);
+    expect_word("STATUS", read[7], 16'h11A5);
 
     // Start the memory test and clear the frame error, once each
     $display("ring: control actions");
@@ -176,9 +255,165 @@
     ring_apply = 1'b1;
     @(negedge ring_clk);
     ring_apply = 1'b0;
+
+    // Read while the second apply waits for the first acknowledge to clear
+    shift_words(written, read);
+    expect_busy("second apply waiting", read[7], 1'b1);
     repeat (60) @(posedge core_clk);
     expect_config("second apply", 5'd1, 3'd0, 64'h0000_0000_0000_0000);
 
+    // Read APPLY_BUSY at each distance from a lone apply
+    // The edge that takes the apply loads 1, and the request is out for the
+    // three edges after it.
+    $display("ring: APPLY_BUSY after one apply");
+    core_status = 9'h000;
+    written = '{16'd6, 16'd2, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h7FFF, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    for (int idle = 0; idle < 7; idle++) begin
+      apply_and_read(idle, written, read);
+      busy_seen[idle] = read[7][BUSY_BIT];
+      if (idle == 0) expect_busy("read that begins on the edge after the apply", read[7], 1'b1);
+      repeat (4) @(negedge ring_clk);
+    end
+    $display("ring: APPLY_BUSY read %b at 6 down to 0 edges after the apply", busy_seen);
+    if (busy_seen !== 7'b0001111) begin
+      $error("APPLY_BUSY read %b at 6 down to 0 edges after the apply, expected 0001111", busy_seen);
+      errors++;
+    end
+    expect_count("deliveries of seven applies", deliveries - deliveries_before, 7);
+    expect_config("repeated apply", 5'd6, 3'd2, 64'h7FFF_FFFF_FFFF_FFFF);
+
+    // Apply again on the last edge of the request, which is lost
+    $display("ring: apply while the request is out");
+    written = '{16'd11, 16'd3, 16'h0F0F, 16'hF0F0, 16'h3333, 16'hCCCC, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    starts_before = bist_pulses;
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b1, 1'b0, 16'h0001);
+    ring_edge(1'b1, 1'b0, 16'h0000);
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b0, 1'b0);
+    repeat (60) @(posedge core_clk);
+    expect_config("apply while the request is out", 5'd11, 3'd3, 64'hCCCC_3333_F0F0_0F0F);
+    expect_count("deliveries of an apply and a lost one", deliveries - deliveries_before, 1);
+    expect_count("memory test starts of a lost apply", bist_pulses - starts_before, 0);
+
+    // Apply once APPLY_BUSY has read 0, which is taken
+    $display("ring: apply after APPLY_BUSY reads 0");
+    written = '{16'd14, 16'd4, 16'h8001, 16'h4002, 16'h2004, 16'h1008, 16'h0001, 16'h0000};
+    shift_words(written, read);
+    expect_busy("before the apply", read[7], 1'b0);
+    deliveries_before = deliveries;
+    starts_before = bist_pulses;
+    apply_words();
+    repeat (60) @(posedge core_clk);
+    expect_config("apply after APPLY_BUSY read 0", 5'd14, 3'd4, 64'h1008_2004_4002_8001);
+    expect_count("deliveries", deliveries - deliveries_before, 1);
+    expect_count("memory test starts", bist_pulses - starts_before, 1);
+
+    // Apply while the acknowledge clears, which waits, then again, which replaces it
+    // The first apply takes words 0 to 6, the second the words three shifts on,
+    // with BIST_START in CONTROL, and the third the words one shift further,
+    // where CONTROL holds the STATUS that the second one loaded. ACTIVE1 of the
+    // third holds the STATUS that the first one loaded, with APPLY_BUSY set.
+    $display("ring: applies while the acknowledge clears");
+    written = '{16'd2, 16'd4, 16'h1111, 16'h2222, 16'd9, 16'd1, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    starts_before = bist_pulses;
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b1, 1'b0, 16'hA5A5);
+    ring_edge(1'b1, 1'b0, 16'h0001);
+    ring_edge(1'b1, 1'b0, 16'h5A5A);
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b1, 1'b0, 16'h0000);
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b0, 1'b0);
+    shift_words(written, read);
+    expect_busy("third apply sent", read[7], 1'b1);
+    repeat (60) @(posedge core_clk);
+    expect_config("replaced apply", 5'd9, 3'd1, 64'h0001_A5A5_1200_0000);
+    expect_count("deliveries of three applies, one replaced", deliveries - deliveries_before, 2);
+    expect_count("memory test starts of a replaced apply", bist_pulses - starts_before, 0);
+
+    // Shift with ring_apply high, which applies nothing
+    $display("ring: ring_apply high while shifting");
+    written = '{16'd3, 16'd3, 16'hFFFF, 16'h0000, 16'hFFFF, 16'h0000, 16'h0001, 16'h0000};
+    deliveries_before = deliveries;
+    starts_before = bist_pulses;
+    shift_words(written, read, 1'b1);
+    shift_words(written, read, 1'b1);
+    for (int word = 0; word < 7; word++) expect_word("readback with ring_apply high", read[word], written[word]);
+    expect_busy("after shifts with ring_apply high", read[7], 1'b0);
+    repeat (60) @(posedge core_clk);
+    expect_config("shifts with ring_apply high", 5'd9, 3'd1, 64'h0001_A5A5_1200_0000);
+    expect_count("deliveries of shifts with ring_apply high", deliveries - deliveries_before, 0);
+    expect_count("memory test starts of shifts with ring_apply high", bist_pulses - starts_before, 0);
+
+    // Apply between the shifts of a read
+    // After six shifts word 0 holds CONTROL, word 1 the STATUS being read and
+    // words 2 to 6 the first five words shifted back in. The apply takes them
+    // as they stand, and the STATUS it loads ends in word 5.
+    $display("ring: apply between the shifts of a read");
+    written = '{16'd13, 16'd2, 16'h0F00, 16'h00F0, 16'hFF00, 16'h00FF, 16'h0004, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    for (int word = 0; word < 8; word++) begin
+      if (word == 6) ring_edge(1'b0, 1'b1);
+      ring_edge(1'b1, 1'b0, written[word]);
+      read[word] = ring_dout;
+    end
+    ring_edge(1'b0, 1'b0);
+    for (int word = 0; word < 7; word++) expect_word("read with an apply", read[word], written[word]);
+    expect_word("STATUS read with an apply", read[7], 16'h1000);
+    shift_words(written, read);
+    expect_word("ACTIVE3 after an apply in a read", read[5], 16'h1200);
+    expect_busy("after an apply in a read", read[7], 1'b1);
+    repeat (60) @(posedge core_clk);
+    expect_config("apply in a read", 5'd4, 3'd0, 64'h00F0_0F00_0002_000D);
+    expect_count("deliveries of an apply in a read", deliveries - deliveries_before, 1);
+
+    // Reset the ring while an apply waits, which drops it
+    $display("ring: ring reset while an apply waits");
+    written = '{16'd8, 16'd1, 16'hAAAA, 16'h5555, 16'hAAAA, 16'h5555, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    clears_before = clear_pulses;
+    ring_edge(1'b0, 1'b1);
+    ring_edge(1'b1, 1'b0, 16'h0000);
+    ring_edge(1'b1, 1'b0, 16'h0002);
+    ring_edge(1'b1, 1'b0, 16'h0000);
+    ring_edge(1'b0, 1'b1);
+    @(posedge ring_clk);
+    #1.1;
+    ring_apply = 1'b0;
+    ring_rst_n = 1'b0;
+    repeat (4) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+
+    // Read from the third edge after the release, which shows word 7's reset value
+    repeat (2) @(posedge ring_clk);
+    shift_words(written, read);
+    expect_word("CAPACITY at the first access after ring reset", read[0], 16'd16);
+    expect_word("STATUS at the first access after ring reset", read[7], 16'h0000);
+    written = '{16'd10, 16'd3, 16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    expect_word("STATUS after ring reset", read[7], 16'h1000);
+    repeat (60) @(posedge core_clk);
+    expect_config("ring reset while an apply waits", 5'd8, 3'd1, 64'h5555_AAAA_5555_AAAA);
+    expect_count("deliveries with a dropped apply", deliveries - deliveries_before, 1);
+    expect_count("frame error clears of a dropped apply", clear_pulses - clears_before, 0);
+
+    // Apply after the reset, which is taken
+    deliveries_before = deliveries;
+    apply_words();
+    repeat (60) @(posedge core_clk);
+    expect_config("apply after ring reset", 5'd10, 3'd3, 64'h0008_0004_0002_0001);
+    expect_count("deliveries after ring reset", deliveries - deliveries_before, 1);
+
     // A ring reset alone keeps the core's configuration
     $display("ring: ring reset alone");
     written = '{16'd12, 16'd4, 16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF, 16'h0000, 16'h0000};
@@ -200,6 +435,37 @@
     expect_word("CAPACITY after ring reset", read[0], 16'd16);
     expect_word("ACTIVE3 after ring reset", read[5], 16'hFFFF);
 
+    // Hold the core in reset with a request out, then apply once APPLY_BUSY reads 0
+    // The polls shift in the next words, with BIST_START in CONTROL.
+    $display("ring: apply held off by a core reset");
+    written = '{16'd5, 16'd3, 16'hC3C3, 16'h3C3C, 16'hF00F, 16'h0FF0, 16'h0000, 16'h0000};
+    shift_words(written, read);
+    deliveries_before = deliveries;
+    starts_before = bist_pulses;
+    core_rst_n = 1'b0;
+    apply_and_read(0, written, read);
+    expect_busy("read that begins on the edge after the held apply", read[7], 1'b1);
+    repeat (4) begin
+      repeat (10) @(negedge ring_clk);
+      shift_words(written, read);
+      expect_busy("held apply with the core in reset", read[7], 1'b1);
+    end
+    core_rst_n = 1'b1;
+    written = '{16'd9, 16'd2, 16'h00FF, 16'hFF00, 16'hA5A5, 16'h5A5A, 16'h0001, 16'h0000};
+    polls = 0;
+    do begin
+      shift_words(written, read);
+      polls++;
+    end while (read[7][BUSY_BIT] === 1'b1 && polls < 6);
+    $display("ring: APPLY_BUSY read %b at poll %0d after the core reset", read[7][BUSY_BIT], polls);
+    expect_busy("after the core reset", read[7], 1'b0);
+    expect_config("held apply", 5'd5, 3'd3, 64'h0FF0_F00F_3C3C_C3C3);
+    apply_words();
+    repeat (60) @(posedge core_clk);
+    expect_config("apply after the held one", 5'd9, 3'd2, 64'h5A5A_A5A5_FF00_00FF);
+    expect_count("deliveries of the held and the next apply", deliveries - deliveries_before, 2);
+    expect_count("memory test starts after the held apply", bist_pulses - starts_before, 1);
+
     // A core reset returns the defaults
     $display("ring: core reset");
     core_rst_n = 1'b0;
diff -ruN a/tests/unit/ecr_router_smoke_tb.sv b/tests/unit/ecr_router_smoke_tb.sv
--- a/tests/unit/ecr_router_smoke_tb.sv
+++ b/tests/unit/ecr_router_smoke_tb.sv
@@ -436,8 +436,8 @@
     repeat (2000) @(posedge ring_clk);
     words = '{default: 16'h0000};
     ring_write(words, read);
-    if (read[7] !== 16'h0001) begin
-      $error("status after the memory test: %h, expected 0001", read[7]);
+    if (read[7] !== 16'h1001) begin
+      $error("status after the memory test: %h, expected 1001", read[7]);
       errors++;
     end
 
