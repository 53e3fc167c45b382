// Candidate merge unit test

`timescale 1ns/1ps

module ecr_merge_tb;

  localparam int GROUPS = 8;
  localparam int TOKENS = 60;

  typedef struct packed {
    logic [3:0]       keep;
    logic [15:0]      expert;
    logic [7:0]       slot;
  } feedback_t;

  typedef struct packed {
    logic [3:0]       valid;
    logic [3:0][14:0] score;
    logic [3:0][5:0]  expert;
  } slots_t;

  logic             clk;
  logic             rst_n;
  logic [2:0]       topk;
  logic             test_mode = 1'b0;
  logic [3:0]       cd_valid;
  logic [3:0][8:0]  cd_token;
  logic [3:0][59:0] cd_score;
  logic [3:0][15:0] cd_expert;
  logic [3:0][3:0]  cd_mask;
  logic [3:0]       fb_valid;
  logic [3:0][8:0]  fb_token;
  logic [3:0][3:0]  fb_keep;
  logic [3:0][15:0] fb_expert;
  logic [3:0][7:0]  fb_slot;
  logic             slot_token_valid;
  logic [8:0]       slot_token;
  logic [3:0]       slot_valid;
  logic [3:0][14:0] slot_score;
  logic [3:0][5:0]  slot_expert;

  feedback_t        expected_feedback [$];
  slots_t           expected_slots [$];
  logic [8:0]       expected_feedback_token [$];
  logic [8:0]       expected_slot_token [$];
  int               errors;
  int               tokens_checked;

  ecr_merge dut (.*);

  // Draw the candidates of one partition, sorted as a partition sends them
  task automatic draw_partition(input int part, output logic [59:0] score, output logic [15:0] expert,
                                output logic [3:0] mask);
    logic [14:0] candidate_score [4];
    logic [3:0]  candidate_expert [4];
    int          count;
    logic [15:0] used;
    count = $urandom_range(0, 4);
    used  = '0;
    for (int index = 0; index < 4; index++) begin
      logic [3:0] local_expert;
      do begin
        local_expert = 4'($urandom);
      end while (used[local_expert]);
      used[local_expert]      = 1'b1;
      candidate_expert[index] = local_expert;
      candidate_score[index]  = ($urandom_range(0, 2) == 0) ? 15'h3F00 : 15'($urandom_range(16'h3E00, 16'h3F90));
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 3; index++) begin
        if ((candidate_score[index+1] > candidate_score[index])
            || ((candidate_score[index+1] == candidate_score[index])
                && (candidate_expert[index+1] < candidate_expert[index]))) begin
          logic [14:0] swap_score;
          logic [3:0]  swap_expert;
          swap_score                = candidate_score[index];
          swap_expert               = candidate_expert[index];
          candidate_score[index]    = candidate_score[index+1];
          candidate_expert[index]   = candidate_expert[index+1];
          candidate_score[index+1]  = swap_score;
          candidate_expert[index+1] = swap_expert;
        end
      end
    end
    score  = '0;
    expert = '0;
    mask   = '0;
    for (int index = 0; index < 4; index++) begin
      score[15*index +: 15] = candidate_score[index];
      expert[4*index +: 4]  = candidate_expert[index];
      mask[index]           = (index < count);
    end
  endtask

  // Rank the 16 candidates by score, then by global expert
  task automatic reference(input int kept_limit, input logic [3:0][59:0] score,
                           input logic [3:0][15:0] expert, input logic [3:0][3:0] mask);
    feedback_t   feedback [4];
    slots_t      slots;
    slots = '0;
    for (int part = 0; part < 4; part++) begin
      feedback[part] = '0;
      feedback[part].expert = expert[part];
      for (int index = 0; index < 4; index++) begin
        int          rank;
        logic [14:0] own_score;
        int          own_global;
        own_score  = score[part][15*index +: 15];
        own_global = 32*(expert[part][4*index+3]) + 8*part + int'(expert[part][4*index +: 3]);
        rank = 0;
        for (int other_part = 0; other_part < 4; other_part++) begin
          for (int other = 0; other < 4; other++) begin
            logic [14:0] other_score;
            int          other_global;
            other_score  = score[other_part][15*other +: 15];
            other_global = 32*(expert[other_part][4*other+3]) + 8*other_part + int'(expert[other_part][4*other +: 3]);
            if (mask[other_part][other] && ((other_score > own_score)
                || ((other_score == own_score) && (other_global < own_global)))) begin
              rank++;
            end
          end
        end
        feedback[part].slot[2*index +: 2] = 2'(rank);
        if (mask[part][index] && (rank < kept_limit)) begin
          feedback[part].keep[index] = 1'b1;
          slots.valid[rank]          = 1'b1;
          slots.score[rank]          = own_score;
          slots.expert[rank]         = 6'(own_global);
        end
      end
    end
    for (int part = 0; part < 4; part++) begin
      expected_feedback.push_back(feedback[part]);
    end
    expected_slots.push_back(slots);
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // Send groups of tokens, one k per group
  initial begin
    errors   = 0;
    rst_n    = 1'b0;
    topk     = 3'd1;
    cd_valid = '0;
    cd_token = '0;
    cd_score = '0;
    cd_expert = '0;
    cd_mask  = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int group = 0; group < GROUPS; group++) begin
      int kept_limit;
      @(negedge clk);
      topk       = 3'(1 + (group % 4));
      kept_limit = 1 + (group % 4);
      $display("merge: group %0d with k = %0d", group, kept_limit);
      for (int token = 0; token < TOKENS; token++) begin
        @(negedge clk);
        for (int part = 0; part < 4; part++) begin
          draw_partition(part, cd_score[part], cd_expert[part], cd_mask[part]);
          cd_token[part] = 9'(group * TOKENS + token);
        end
        cd_valid = 4'hF;
        reference(kept_limit, cd_score, cd_expert, cd_mask);
        expected_feedback_token.push_back(9'(group * TOKENS + token));
        expected_slot_token.push_back(9'(group * TOKENS + token));
      end
      @(negedge clk);
      cd_valid = 4'h0;
      repeat (8) @(negedge clk);
    end
  end

  // Check feedback and slots
  initial begin
    tokens_checked = 0;
    @(posedge rst_n);
    fork
      begin
        while (tokens_checked < GROUPS * TOKENS) begin
          @(posedge clk);
          #0.1;
          if (fb_valid != 4'h0) begin
            logic [8:0] token;
            token = expected_feedback_token.pop_front();
            for (int part = 0; part < 4; part++) begin
              feedback_t expected;
              expected = expected_feedback.pop_front();
              if (!fb_valid[part] || (fb_token[part] !== token) || (fb_keep[part] !== expected.keep)
                  || (fb_expert[part] !== expected.expert)
                  || (((fb_slot[part] ^ expected.slot) & {{2{expected.keep[3]}}, {2{expected.keep[2]}},
                                                          {2{expected.keep[1]}}, {2{expected.keep[0]}}}) != 8'd0)) begin
                $error("token %0d partition %0d: keep %b slot %h, expected keep %b slot %h",
                       token, part, fb_keep[part], fb_slot[part], expected.keep, expected.slot);
                errors++;
              end
            end
          end
          if (slot_token_valid) begin
            slots_t     expected;
            logic [8:0] token;
            expected = expected_slots.pop_front();
            token    = expected_slot_token.pop_front();
            if ((slot_token !== token) || (slot_valid !== expected.valid)
                || (slot_score !== expected.score) || (slot_expert !== expected.expert)) begin
              $error("token %0d: slots %b %h %h, expected %b %h %h", token, slot_valid, slot_score,
                     slot_expert, expected.valid, expected.score, expected.expert);
              errors++;
            end
            tokens_checked++;
          end
        end
      end
      begin
        repeat (GROUPS * (TOKENS + 20) + 100) @(posedge clk);
        $error("merge: time-out after %0d tokens", tokens_checked);
        errors++;
      end
    join_any
    disable fork;
    if (errors == 0) begin
      $display("ecr_merge_tb PASS (%0d tokens)", tokens_checked);
    end else begin
      $display("ecr_merge_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
