// Router top smoke test

`timescale 1ns/1ps

module ecr_router_smoke_tb;

  localparam int BATCHES = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         test_clk;
  logic         test_rst_n;
  logic         ing_valid;
  logic         ing_ready;
  logic [511:0] ing_data;
  logic         ing_last;
  logic         cw_tvalid;
  logic         cw_tready;
  logic [127:0] cw_tdata;
  logic         cw_tlast;
  logic         gl_tvalid;
  logic         gl_tready;
  logic [255:0] gl_tdata;
  logic         gl_tlast;
  logic [520:0] act_in;
  logic [520:0] act_out;
  logic         ring_shift;
  logic         ring_apply;
  logic [15:0]  ring_din;
  logic [15:0]  ring_dout;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  // Batch contents and the expected streams
  logic [15:0]  raw_score [BATCHES][512][64];
  logic [127:0] expected_cw [BATCHES][512];
  logic [255:0] expected_gl [BATCHES][64];
  int           capacity_of [BATCHES];
  int           topk_of [BATCHES];
  logic [63:0]  active_of [BATCHES];
  int           errors;
  int           cw_received;
  int           gl_received;
  logic [520:0] act_history [$];
  bit           full_speed;
  bit           reset_mid;
  bit           checking_outputs;
  longint       cycle;
  longint       first_beat_cycle [$];
  int           beats_accepted;

  ecr_router dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #0.37035 core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #2.5 ring_clk = !ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #1.25 test_clk = !test_clk;
  end

  // Clamp a score as ingress does
  function automatic logic [14:0] clamp(input logic [15:0] value);
    if (value[15] || (value[14:7] == 8'h00)) return 15'h0000;
    if (value[14:7] == 8'hFF) return (value[6:0] == 7'd0) ? 15'h7F7F : 15'h0000;
    return value[14:0];
  endfunction

  // Weights as the renormalization rule states them
  function automatic logic [63:0] reference_weights(input int kept, input logic [14:0] score [4]);
    logic [63:0] weights;
    int          exponent [4];
    longint      aligned [4];
    longint      sum;
    longint      quotient;
    int          largest;
    int          position;
    weights = '0;
    largest = 0;
    sum     = 0;
    for (int slot = 0; slot < kept; slot++) begin
      exponent[slot] = int'(score[slot][14:7]);
      if (exponent[slot] > largest) largest = exponent[slot];
    end
    for (int slot = 0; slot < kept; slot++) begin
      longint significand;
      significand   = (exponent[slot] == 0) ? 0 : (128 + longint'(score[slot][6:0]));
      aligned[slot] = (largest - exponent[slot] > 15) ? 0 : ((significand * 256) >> (largest - exponent[slot]));
      sum += aligned[slot];
    end
    for (int slot = 0; slot < kept; slot++) begin
      if (sum == 0) begin
        weights[16*slot +: 16] = (kept == 1) ? 16'h3F80 : (kept == 2) ? 16'h3F00 : (kept == 3) ? 16'h3EAA : 16'h3E80;
      end else begin
        quotient = (aligned[slot] * 65536) / sum;
        if (quotient != 0) begin
          position = 0;
          for (int bit_index = 0; bit_index < 17; bit_index++) if (quotient[bit_index]) position = bit_index;
          weights[16*slot +: 16] = {1'b0, 8'(111 + position), 7'((quotient << (16 - position)) >> 9)};
        end
      end
    end
    return weights;
  endfunction

  // Compute one batch's streams from its scores
  task automatic reference_batch(input int batch);
    bit          selected [64][512];
    int          kept_slot [512][64];
    int          capacity;
    int          kept_limit;
    capacity   = (capacity_of[batch] > 16) ? 16 : capacity_of[batch];
    kept_limit = (topk_of[batch] == 0) ? 1 : (topk_of[batch] > 4) ? 4 : topk_of[batch];
    for (int expert = 0; expert < 64; expert++) begin
      int count;
      for (int token = 0; token < 512; token++) selected[expert][token] = 0;
      if (!active_of[batch][expert]) continue;
      count = 0;
      while (count < capacity) begin
        int best;
        best = -1;
        for (int token = 0; token < 512; token++) begin
          if (selected[expert][token]) continue;
          if ((best < 0) || (clamp(raw_score[batch][token][expert]) > clamp(raw_score[batch][best][expert]))) best = token;
        end
        selected[expert][best] = 1;
        count++;
      end
    end
    for (int expert = 0; expert < 64; expert++) expected_gl[batch][expert] = '0;
    for (int token = 0; token < 512; token++) begin
      int          candidate [$];
      logic [14:0] kept_score [4];
      int          kept;
      logic [127:0] word;
      for (int part = 0; part < 4; part++) begin
        int forwarded;
        forwarded = 0;
        // Walk the partition's experts in order of score, then local index
        for (int round = 0; round < 16; round++) begin
          int best;
          best = -1;
          for (int local_expert = 0; local_expert < 16; local_expert++) begin
            int global_expert;
            bit taken;
            global_expert = 32*(local_expert/8) + 8*part + (local_expert%8);
            if (!selected[global_expert][token]) continue;
            taken = 0;
            foreach (candidate[index]) if (candidate[index] == global_expert) taken = 1;
            if (taken) continue;
            if ((best < 0) || (clamp(raw_score[batch][token][global_expert]) > clamp(raw_score[batch][token][best]))) best = global_expert;
          end
          if ((best >= 0) && (forwarded < 4)) begin
            candidate.push_back(best);
            forwarded++;
          end
        end
      end
      candidate.sort() with (int'(clamp(raw_score[batch][token][item])) * 64 + (63 - item));
      candidate.reverse();
      kept = (candidate.size() < kept_limit) ? candidate.size() : kept_limit;
      word = '0;
      for (int slot = 0; slot < kept; slot++) begin
        kept_score[slot]          = clamp(raw_score[batch][token][candidate[slot]]);
        word[64 + 6*slot +: 6]    = 6'(candidate[slot]);
        word[88 + slot]           = 1'b1;
        for (int entry = 0; entry < 16; entry++) begin
          if (!expected_gl[batch][candidate[slot]][16*entry + 15]) begin
            expected_gl[batch][candidate[slot]][16*entry +: 16] = {1'b1, 2'(slot), 4'd0, 9'(token)};
            break;
          end
        end
      end
      word[63:0]   = reference_weights(kept, kept_score);
      word[92]     = (kept == 0);
      word[101:93] = 9'(token);
      expected_cw[batch][token] = word;
    end
  endtask

  // Shift eight words through the ring
  task automatic ring_write(input logic [15:0] words [8], output logic [15:0] read [8]);
    for (int word = 0; word < 8; word++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = words[word];
      read[word] = ring_dout;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic ring_apply_words();
    @(negedge ring_clk);
    ring_apply = 1'b1;
    @(negedge ring_clk);
    ring_apply = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  // Send one batch, with a gap now and then
  task automatic send_batch(input int batch);
    for (int beat = 0; beat < 1024; beat++) begin
      @(negedge core_clk);
      while (!full_speed && ($urandom_range(0, 15) == 0)) begin
        ing_valid = 1'b0;
        @(negedge core_clk);
      end
      ing_valid = 1'b1;
      ing_last  = (beat == 1023);
      for (int lane = 0; lane < 32; lane++) begin
        ing_data[16*lane +: 16] = raw_score[batch][beat/2][32*(beat%2) + lane];
      end
      @(posedge core_clk);
      while (!ing_ready) @(posedge core_clk);
    end
    @(negedge core_clk);
    ing_valid = 1'b0;
    ing_last  = 1'b0;
  endtask

  // Draw scores with ties, specials and a narrow range
  task automatic draw_batch(input int batch);
    for (int token = 0; token < 512; token++) begin
      for (int expert = 0; expert < 64; expert++) begin
        int choice;
        choice = $urandom_range(0, 99);
        if (choice < 2) raw_score[batch][token][expert] = 16'hBC00;
        else if (choice < 3) raw_score[batch][token][expert] = 16'h7F80;
        else if (choice < 4) raw_score[batch][token][expert] = 16'h7FC1;
        else if (choice < 5) raw_score[batch][token][expert] = 16'h7F7F;
        else if (choice < 6) raw_score[batch][token][expert] = {1'b0, 8'($urandom_range(240, 254)), 7'($urandom)};
        else if (choice < 7) raw_score[batch][token][expert] = 16'h0042;
        else if (choice < 10) raw_score[batch][token][expert] = 16'h3D80;
        else raw_score[batch][token][expert] = {1'b0, 8'($urandom_range(100, 126)), 7'($urandom)};
      end
    end
  endtask

  // Stream tready at random
  always @(negedge core_clk) begin
    cw_tready <= full_speed || ($urandom_range(0, 3) != 0);
    gl_tready <= full_speed || ($urandom_range(0, 2) != 0);
  end

  // Note the cycle of each batch's first beat
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && ing_valid && ing_ready) begin
      if (beats_accepted % 1024 == 0) first_beat_cycle.push_back(cycle);
      beats_accepted++;
    end
  end

  // Check that no handshake or control output is unknown after reset
  always @(posedge core_clk) begin
    if (checking_outputs && $isunknown({ing_ready, cw_tvalid, gl_tvalid, cw_tlast, gl_tlast, ring_dout, scan_out})) begin
      if (errors < 10) $error("router: a control output is unknown");
      errors++;
    end
  end

  // Check both streams
  always @(posedge core_clk) begin
    if (core_rst_n && cw_tvalid && cw_tready) begin
      int batch;
      int token;
      batch = cw_received / 512;
      token = cw_received % 512;
      if ((batch >= BATCHES) || (cw_tdata !== expected_cw[batch][token]) || (cw_tlast !== (token == 511))) begin
        if (errors < 10) $error("cw batch %0d token %0d: %h, expected %h", batch, token, cw_tdata,
                                (batch < BATCHES) ? expected_cw[batch][token] : 128'd0);
        errors++;
      end
      cw_received++;
      if (token == 511) $display("router: combine weights of batch %0d received", batch);
    end
    if (core_rst_n && gl_tvalid && gl_tready) begin
      int batch;
      int expert;
      batch  = gl_received / 64;
      expert = gl_received % 64;
      if ((batch >= BATCHES) || (gl_tdata !== expected_gl[batch][expert]) || (gl_tlast !== (expert == 63))) begin
        if (errors < 10) $error("gl batch %0d expert %0d: %h, expected %h", batch, expert, gl_tdata,
                                (batch < BATCHES) ? expected_gl[batch][expert] : 256'd0);
        errors++;
      end
      gl_received++;
      if (expert == 63) $display("router: gather lists of batch %0d received", batch);
    end
  end

  // Check the bus latency
  always @(posedge core_clk) begin
    act_history.push_back(act_in);
    if (act_history.size() > 5) begin
      logic [520:0] expected;
      expected = act_history.pop_front();
      #0.1;
      if (act_out !== expected) begin
        if (errors < 10) $error("act_out is not act_in delayed by 6 cycles");
        errors++;
      end
    end
  end

  always @(negedge core_clk) begin
    act_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 9'($urandom)};
  end

  initial begin
    logic [15:0] words [8];
    logic [15:0] read [8];
    full_speed  = $test$plusargs("full_speed");
    reset_mid   = $test$plusargs("reset_mid");
    checking_outputs = 1'b0;
    cycle       = 0;
    beats_accepted = 0;
    errors      = 0;
    cw_received = 0;
    gl_received = 0;
    core_rst_n  = 1'b0;
    ring_rst_n  = 1'b0;
    test_rst_n  = 1'b0;
    ing_valid   = 1'b0;
    ing_last    = 1'b0;
    ing_data    = '0;
    ring_shift  = 1'b0;
    ring_apply  = 1'b0;
    ring_din    = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    repeat (10) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking_outputs = 1'b1;

    // Draw the batches and their configurations
    capacity_of = '{16, 5, 20};
    topk_of     = '{2, 4, 0};
    active_of   = '{64'hFFFF_FFFF_FFFF_FFFF, 64'hF0F0_FFFF_0F0F_FF7F, 64'hFFFF_FFFF_FFFF_FFFE};
    if (full_speed) begin
      capacity_of = '{16, 16, 16};
      topk_of     = '{2, 2, 2};
      active_of   = '{default: '1};
    end
    for (int batch = 0; batch < BATCHES; batch++) begin
      draw_batch(batch);
      reference_batch(batch);
      $display("router: reference of batch %0d ready", batch);
    end

    // Reset the core in the middle of a batch, then start again from beat 0
    if (reset_mid) begin
      $display("router: core reset in mid-batch");
      fork
        send_batch(0);
        begin
          repeat (300) @(posedge core_clk);
          #($urandom_range(0, 700) / 1000.0);
        end
      join_any
      disable fork;
      checking_outputs = 1'b0;
      core_rst_n = 1'b0;
      #0.01;
      if ((ing_ready !== 1'b0) || (cw_tvalid !== 1'b0) || (gl_tvalid !== 1'b0)) begin
        $error("router: a handshake output stays high in reset");
        errors++;
      end
      ing_valid = 1'b0;
      repeat (8) @(posedge core_clk);
      #0.2;
      core_rst_n = 1'b1;
      fork
        begin
          repeat (8) @(posedge core_clk);
          $error("router: ing_ready did not rise within 8 cycles of the reset release");
          errors++;
        end
        begin
          @(posedge core_clk iff ing_ready);
        end
      join_any
      disable fork;
      repeat (4) @(posedge core_clk);
      checking_outputs = 1'b1;
      beats_accepted = 0;
      first_beat_cycle.delete();
    end

    // Send every batch with its configuration, or back to back at full speed
    for (int batch = 0; batch < BATCHES; batch++) begin
      if (!full_speed || (batch == 0)) begin
        words = '{16'(capacity_of[batch]), 16'(topk_of[batch]), active_of[batch][15:0], active_of[batch][31:16],
                  active_of[batch][47:32], active_of[batch][63:48], 16'd0, 16'd0};
        ring_write(words, read);
        ring_apply_words();
      end
      $display("router: sending batch %0d", batch);
      send_batch(batch);
    end

    // Wait for both streams
    fork
      wait ((cw_received == BATCHES * 512) && (gl_received == BATCHES * 64));
      begin
        repeat (BATCHES * 4000) @(posedge core_clk);
        $error("router: time-out with %0d combine and %0d gather beats", cw_received, gl_received);
        errors++;
      end
    join_any
    disable fork;

    // Run the memory test and read the status
    $display("router: memory test");
    words = '{16'd16, 16'd2, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0001, 16'h0000};
    ring_write(words, read);
    ring_apply_words();
    repeat (2000) @(posedge ring_clk);
    words = '{default: 16'h0000};
    ring_write(words, read);
    if (read[7] !== 16'h0001) begin
      $error("status after the memory test: %h, expected 0001", read[7]);
      errors++;
    end

    if (full_speed) begin
      $display("FIGURE batch_cycles %0d", first_beat_cycle[2] - first_beat_cycle[1]);
    end

    if (errors == 0) begin
      $display("ecr_router_smoke_tb PASS");
    end else begin
      $display("ecr_router_smoke_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
