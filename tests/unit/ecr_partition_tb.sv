// Partition smoke test
`timescale 1ns / 1ps

module ecr_partition_tb #(
  parameter int TOPK_UNITS = 16
);

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sc_valid = 1'b0;
  logic         sc_beat = 1'b0;
  logic [127:0] sc_data = '0;
  logic         sc_last = 1'b0;
  logic         cd_valid;
  logic [8:0]   cd_token;
  logic [59:0]  cd_score;
  logic [15:0]  cd_expert;
  logic [3:0]   cd_mask;
  logic         fb_valid = 1'b0;
  logic [8:0]   fb_token = '0;
  logic [3:0]   fb_keep = '0;
  logic [15:0]  fb_expert = '0;
  logic [7:0]   fb_slot = '0;
  logic         gd_grant = 1'b0;
  logic         gd_valid;
  logic [3:0]   gd_expert;
  logic [255:0] gd_list;
  logic [4:0]   cfg_capacity = '0;
  logic [15:0]  cfg_active = '0;
  logic         cfg_pass2_start = 1'b0;
  logic         cfg_bist_start = 1'b0;
  logic         st_buf_free;
  logic         st_pass1_done;
  logic         st_bist_done;
  logic         st_bist_fail;
  logic [520:0] act_in = '0;
  logic [520:0] act_out;
  logic [7:0]   scan_out;

  // Batches held by the bench, two at most
  logic [14:0]  score [2][512][16];
  int           capacity [2];
  logic [15:0]  active [2];
  int           errors = 0;
  int           pass1_done_count = 0;
  longint       cycle = 0;
  longint       last_write_cycle;
  longint       pass1_done_cycle;
  longint       grant_cycle;
  longint       first_row_cycle;
  int           buf_free_count = 0;

  // Expected results of the batch in pass 2
  logic         selected [512][16];
  logic [15:0]  expected_list [16][16];
  int           expected_length [16];
  int           cd_count;
  int           gd_count;
  int           batch_in_pass2;

  always #0.5 core_clk = !core_clk;

  ecr_partition #(
    .TOPK_UNITS (TOPK_UNITS)
  ) dut (
    .core_clk        (core_clk),
    .shift_clk       (1'b0),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .sc_valid        (sc_valid),
    .sc_beat         (sc_beat),
    .sc_data         (sc_data),
    .sc_last         (sc_last),
    .cd_valid        (cd_valid),
    .cd_token        (cd_token),
    .cd_score        (cd_score),
    .cd_expert       (cd_expert),
    .cd_mask         (cd_mask),
    .fb_valid        (fb_valid),
    .fb_token        (fb_token),
    .fb_keep         (fb_keep),
    .fb_expert       (fb_expert),
    .fb_slot         (fb_slot),
    .gd_grant        (gd_grant),
    .gd_valid        (gd_valid),
    .gd_expert       (gd_expert),
    .gd_list         (gd_list),
    .cfg_capacity    (cfg_capacity),
    .cfg_active      (cfg_active),
    .cfg_pass2_start (cfg_pass2_start),
    .cfg_bist_start  (cfg_bist_start),
    .st_buf_free     (st_buf_free),
    .st_pass1_done   (st_pass1_done),
    .st_bist_done    (st_bist_done),
    .st_bist_fail    (st_bist_fail),
    .act_in          (act_in),
    .act_out         (act_out)
  );

  // Count status pulses
  always @(posedge core_clk) begin
    cycle++;
    if (sc_valid && sc_last) begin
      last_write_cycle = cycle;
    end
    if (st_pass1_done === 1'b1) begin
      pass1_done_count++;
      pass1_done_cycle = cycle;
    end
    if (st_buf_free === 1'b1) begin
      buf_free_count++;
    end
  end

  // Fill a batch with scores
  task automatic make_batch(input int slot, input int kind);
    for (int t = 0; t < 512; t++) begin
      for (int e = 0; e < 16; e++) begin
        case (kind)
          0: score[slot][t][e] = 15'($urandom_range(32767));
          1: score[slot][t][e] = 15'($urandom_range(7));
          2: score[slot][t][e] = 15'd0;
          default: score[slot][t][e] = ($urandom_range(3) == 0) ? 15'($urandom_range(16000, 16300)) : 15'd0;
        endcase
      end
    end
  endtask

  // Write a batch, two half rows a token
  task automatic write_batch(input int slot);
    for (int t = 0; t < 512; t++) begin
      for (int beat = 0; beat < 2; beat++) begin
        while ($urandom_range(9) == 0) begin
          sc_valid = 1'b0;
          @(negedge core_clk);
        end
        sc_valid = 1'b1;
        sc_beat  = beat[0];
        sc_last  = (t == 511 && beat == 1);
        for (int j = 0; j < 8; j++) begin
          sc_data[16*j +: 16] = {1'b0, score[slot][t][8*beat + j]};
        end
        @(negedge core_clk);
      end
    end
    sc_valid = 1'b0;
    sc_last  = 1'b0;
  endtask

  // Work out the selections of a batch
  task automatic model_select(input int slot);
    for (int e = 0; e < 16; e++) begin
      for (int t = 0; t < 512; t++) begin
        int ahead;
        ahead = 0;
        for (int u = 0; u < 512; u++) begin
          if (score[slot][u][e] > score[slot][t][e] || (score[slot][u][e] == score[slot][t][e] && u < t)) begin
            ahead++;
          end
        end
        selected[t][e] = active[slot][e] && ahead < ((capacity[slot] > 16) ? 16 : capacity[slot]);
      end
    end
    for (int e = 0; e < 16; e++) begin
      expected_length[e] = 0;
      for (int i = 0; i < 16; i++) begin
        expected_list[e][i] = '0;
      end
    end
  endtask

  // Check one candidate word and return its feedback
  task automatic check_candidates(input int slot, input int token);
    int          found;
    logic [3:0]  order [4];
    int          count;
    count = 0;
    for (int e = 0; e < 16; e++) begin
      if (selected[token][e]) begin
        int position;
        position = count;
        for (int k = count - 1; k >= 0; k--) begin
          if (score[slot][token][e] > score[slot][token][order[k]]) begin
            position = k;
          end
        end
        if (position < 4) begin
          for (int k = 3; k > position; k--) begin
            order[k] = order[k - 1];
          end
          order[position] = 4'(e);
          if (count < 4) begin
            count++;
          end
        end
      end
    end
    if (cd_token !== 9'(token)) begin
      errors++;
      $display("FAIL cd_token %0d, expected %0d", cd_token, token);
    end
    for (int k = 0; k < 4; k++) begin
      logic present;
      present = (k < count);
      if (cd_mask[k] !== present
          || (present && (cd_expert[4*k +: 4] !== order[k] || cd_score[15*k +: 15] !== score[slot][token][order[k]]))) begin
        errors++;
        if (errors < 10) begin
          $display("FAIL token %0d candidate %0d: mask %b expert %0d score %0d", token, k,
                   cd_mask[k], cd_expert[4*k +: 4], cd_score[15*k +: 15]);
        end
      end
    end
  endtask

  // Return feedback two cycles after each candidate word
  logic        held_valid [2];
  logic [8:0]  held_token [2];
  logic [3:0]  held_mask [2];
  logic [15:0] held_expert [2];

  always @(posedge core_clk) begin
    held_valid[0]  <= (cd_valid === 1'b1);
    held_token[0]  <= cd_token;
    held_mask[0]   <= cd_mask;
    held_expert[0] <= cd_expert;
    held_valid[1]  <= held_valid[0];
    held_token[1]  <= held_token[0];
    held_mask[1]   <= held_mask[0];
    held_expert[1] <= held_expert[0];
  end

  // Keep a candidate unless the token and position say otherwise
  function automatic logic keeps(input int token, input int position);
    return ((token + position) % 3) != 0;
  endfunction

  always @(negedge core_clk) begin
    fb_valid  <= held_valid[1];
    fb_token  <= held_token[1];
    fb_expert <= held_expert[1];
    for (int j = 0; j < 4; j++) begin
      fb_keep[j]       <= held_mask[1][j] && keeps(held_token[1], j);
      fb_slot[2*j +: 2] <= 2'(3 - j);
    end
    if (held_valid[1]) begin
      for (int j = 0; j < 4; j++) begin
        if (held_mask[1][j] && keeps(held_token[1], j)) begin
          int e;
          e = held_expert[1][4*j +: 4];
          expected_list[e][expected_length[e]] = {1'b1, 2'(3 - j), 4'b0000, held_token[1]};
          expected_length[e]++;
        end
      end
    end
  end

  // Check candidate words as they come
  always @(posedge core_clk) begin
    if (rst_n && cd_valid === 1'b1) begin
      check_candidates(batch_in_pass2, cd_count);
      cd_count++;
    end
    if (gd_grant) begin
      grant_cycle = cycle;
    end
    if (rst_n && gd_valid === 1'b1) begin
      if (gd_count == 0) begin
        first_row_cycle = cycle;
      end
      if (gd_expert !== 4'(gd_count) || gd_list !== {expected_list[gd_count][15], expected_list[gd_count][14],
          expected_list[gd_count][13], expected_list[gd_count][12], expected_list[gd_count][11],
          expected_list[gd_count][10], expected_list[gd_count][9], expected_list[gd_count][8],
          expected_list[gd_count][7], expected_list[gd_count][6], expected_list[gd_count][5],
          expected_list[gd_count][4], expected_list[gd_count][3], expected_list[gd_count][2],
          expected_list[gd_count][1], expected_list[gd_count][0]}) begin
        errors++;
        $display("FAIL gather row %0d (expert %0d)", gd_count, gd_expert);
      end
      gd_count++;
    end
  end

  // Run pass 2 of a batch, then dump its lists
  task automatic run_pass2(input string name, input int slot);
    int errors_before;
    int free_before;
    errors_before = errors;
    free_before = buf_free_count;
    model_select(slot);
    batch_in_pass2 = slot;
    cd_count = 0;
    gd_count = 0;
    @(negedge core_clk);
    cfg_capacity    = 5'(capacity[slot]);
    cfg_active      = active[slot];
    cfg_pass2_start = 1'b1;
    @(negedge core_clk);
    cfg_pass2_start = 1'b0;
    cfg_capacity    = 5'd31;
    cfg_active      = '0;
    wait (cd_count == 512);
    repeat (10) @(negedge core_clk);
    if (buf_free_count != free_before + 1) begin
      errors++;
      $display("FAIL %s: %0d buffer free pulses", name, buf_free_count - free_before);
    end
    gd_grant = 1'b1;
    @(negedge core_clk);
    gd_grant = 1'b0;
    repeat (24) @(negedge core_clk);
    if (gd_count != 16) begin
      errors++;
      $display("FAIL %s: %0d gather rows", name, gd_count);
    end
    if (first_row_cycle - grant_cycle > 4) begin
      errors++;
      $display("FAIL %s: first gather row %0d cycles after the grant", name, first_row_cycle - grant_cycle);
    end
    $display("%s %s: %0d candidate words, %0d gather rows", (errors == errors_before) ? "pass" : "FAIL", name, cd_count, gd_count);
  endtask

  task automatic wait_pass1(input int count);
    int cycles;
    cycles = 0;
    while (pass1_done_count < count && cycles < 5000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (pass1_done_count < count) begin
      errors++;
      $display("FAIL pass 1 number %0d did not end", count);
    end
  endtask

  initial begin
    $display("top-k units: %0d", TOPK_UNITS);
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Check that reset left no output unknown, the bus aside
    if ($isunknown({cd_valid, cd_token, cd_score, cd_expert, cd_mask, gd_valid, gd_expert, gd_list,
                    st_buf_free, st_pass1_done, st_bist_done, st_bist_fail, scan_out})) begin
      errors++;
      $display("FAIL an output is unknown after reset");
    end else begin
      $display("pass outputs known after reset");
    end

    // Run one batch through both passes
    $display("batch 1: random scores, capacity 16, all active");
    make_batch(0, 0);
    capacity[0] = 16;
    active[0]   = 16'hffff;
    write_batch(0);
    wait_pass1(1);
    $display("pass 1 ended %0d cycles after the last half row", pass1_done_cycle - last_write_cycle);
    run_pass2("batch 1", 0);

    // Write two batches back to back so the second waits for its thresholds
    $display("batches 2 and 3: ties and all zero, written back to back");
    make_batch(1, 1);
    capacity[1] = 5;
    active[1]   = 16'hbeef;
    make_batch(0, 2);
    capacity[0] = 16;
    active[0]   = 16'hffff;
    write_batch(1);
    write_batch(0);
    wait_pass1(2);
    repeat (600) @(negedge core_clk);
    if (pass1_done_count != 2) begin
      errors++;
      $display("FAIL pass 1 of batch 3 ran before the thresholds of batch 2 were taken");
    end
    run_pass2("batch 2", 1);
    wait_pass1(3);

    // Capacity 0 and above 16, with a write during pass 2
    $display("batches 4 to 6: capacity 3, 31 and 0, batch 4 written during pass 2 of batch 3");
    make_batch(1, 3);
    capacity[1] = 3;
    active[1]   = 16'hffff;
    fork
      run_pass2("batch 3", 0);
      write_batch(1);
    join
    wait_pass1(4);
    run_pass2("batch 4", 1);
    make_batch(0, 3);
    capacity[0] = 31;
    active[0]   = 16'h7ffe;
    write_batch(0);
    wait_pass1(5);
    run_pass2("batch 5", 0);
    make_batch(1, 0);
    capacity[1] = 0;
    active[1]   = 16'hffff;
    write_batch(1);
    wait_pass1(6);
    run_pass2("batch 6", 1);

    // Run the memory test
    $display("memory test");
    @(negedge core_clk);
    cfg_bist_start = 1'b1;
    @(negedge core_clk);
    cfg_bist_start = 1'b0;
    repeat (3000) @(negedge core_clk);
    if (st_bist_done !== 1'b1 || st_bist_fail !== 1'b0) begin
      errors++;
      $display("FAIL memory test: done %b fail %b", st_bist_done, st_bist_fail);
    end else begin
      $display("pass memory test");
    end

    // Run it again with one read bit stuck at 0
    $display("memory test with a stuck read bit");
    force dut.u_score_bank.g_ram[5].u_sram.read_data[77] = 1'b0;
    @(negedge core_clk);
    cfg_bist_start = 1'b1;
    @(negedge core_clk);
    cfg_bist_start = 1'b0;
    @(negedge core_clk);
    if (st_bist_done !== 1'b0 || st_bist_fail !== 1'b0) begin
      errors++;
      $display("FAIL memory test: start did not clear done and fail");
    end
    repeat (3000) @(negedge core_clk);
    release dut.u_score_bank.g_ram[5].u_sram.read_data[77];
    if (st_bist_done !== 1'b1 || st_bist_fail !== 1'b1) begin
      errors++;
      $display("FAIL memory test with a fault: done %b fail %b", st_bist_done, st_bist_fail);
    end else begin
      $display("pass memory test with a fault");
    end

    if (errors == 0) begin
      $display("PARTITION PASS");
    end else begin
      $error("PARTITION FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $error("PARTITION FAIL: watchdog");
    $finish;
  end

endmodule
