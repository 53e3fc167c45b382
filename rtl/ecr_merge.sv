// Candidate merge

module ecr_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          topk,
  input  logic                test_mode,

  // Candidates from the partitions
  input  logic [3:0]          cd_valid,
  input  logic [3:0][8:0]     cd_token,
  input  logic [3:0][59:0]    cd_score,
  input  logic [3:0][15:0]    cd_expert,
  input  logic [3:0][3:0]     cd_mask,

  // Keep feedback to the partitions
  output logic [3:0]          fb_valid,
  output logic [3:0][8:0]     fb_token,
  output logic [3:0][3:0]     fb_keep,
  output logic [3:0][15:0]    fb_expert,
  output logic [3:0][7:0]     fb_slot,

  // Kept candidates in slot order
  output logic                slot_token_valid,
  output logic [8:0]          slot_token,
  output logic [3:0]          slot_valid,
  output logic [3:0][14:0]    slot_score,
  output logic [3:0][5:0]     slot_expert
);

  // Input registers
  logic                input_valid;
  logic [8:0]          input_token;
  logic [3:0][59:0]    input_score;
  logic [3:0][15:0]    input_expert;
  logic [3:0][3:0]     input_mask;

  // Candidate views
  logic [15:0]         present;
  logic [15:0][14:0]   score;
  logic [15:0][5:0]    global_expert;
  logic [15:0][10:0]   key_high;
  logic [15:0][9:0]    key_low;

  // Compare stage
  logic                compare_valid;
  logic [8:0]          compare_token;
  logic [15:0]         compare_present;
  logic [15:0][14:0]   compare_score;
  logic [3:0][15:0]    compare_local;
  logic [15:0][15:0]   high_greater;
  logic [15:0][15:0]   high_equal;
  logic [15:0][15:0]   low_greater;
  logic [15:0][15:0]   beaten;

  // Rank stage
  logic                rank_valid;
  logic [8:0]          rank_token;
  logic [15:0]         rank_kept;
  logic [15:0][1:0]    rank_slot;
  logic [15:0][14:0]   rank_score;
  logic [3:0][15:0]    rank_local;
  logic [15:0][3:0]    beaten_count;

  // Register the partitions' candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= cd_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    input_token  <= cd_token[0];
    input_score  <= cd_score;
    input_expert <= cd_expert;
    input_mask   <= cd_mask;
  end

  // Form the sort keys, lower global expert first among equal scores
  // Each key is compared in two halves, so that the compare stage stays short.
  for (genvar part = 0; part < 4; part++) begin : g_part
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      localparam int INDEX = 4*part + slot;
      logic [3:0] local_expert;

      assign local_expert         = input_expert[part][4*slot +: 4];
      assign present[INDEX]       = input_mask[part][slot];
      assign score[INDEX]         = input_score[part][15*slot +: 15];
      assign global_expert[INDEX] = {local_expert[3], 2'(part), local_expert[2:0]};
      assign key_high[INDEX]      = score[INDEX][14:4];
      assign key_low[INDEX]       = {score[INDEX][3:0], ~global_expert[INDEX]};
    end
  end

  // Compare every pair of candidates once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_token   <= input_token;
    compare_present <= present;
    compare_score   <= score;
    compare_local   <= input_expert;
  end

  for (genvar first = 0; first < 16; first++) begin : g_first
    for (genvar second = first + 1; second < 16; second++) begin : g_second
      always_ff @(posedge clk) begin
        high_greater[first][second] <= (key_high[first] > key_high[second]);
        high_equal[first][second]   <= (key_high[first] == key_high[second]);
        low_greater[first][second]  <= (key_low[first] > key_low[second]);
      end
    end
  end

  // Rank each candidate by the number that beat it
  // Keys never tie, because global experts differ, so one order serves a pair.
  always_comb begin
    beaten = '0;
    for (int first = 0; first < 16; first++) begin
      for (int second = first + 1; second < 16; second++) begin
        logic first_wins;
        first_wins = high_greater[first][second]
                  || (high_equal[first][second] && low_greater[first][second]);
        beaten[second][first] = compare_present[first] && first_wins;
        beaten[first][second] = compare_present[second] && !first_wins;
      end
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < 16; candidate++) begin
      beaten_count[candidate] = 4'd0;
      for (int other = 0; other < 16; other++) begin
        beaten_count[candidate] = beaten_count[candidate] + 4'(beaten[candidate][other]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_token  <= compare_token;
    rank_score  <= compare_score;
    rank_local  <= compare_local;
    for (int candidate = 0; candidate < 16; candidate++) begin
      rank_kept[candidate] <= compare_present[candidate]
                           && ({1'b0, beaten_count[candidate]} < {2'b0, topk});
      rank_slot[candidate] <= beaten_count[candidate][1:0];
    end
  end

  // Return keep feedback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_valid <= 4'd0;
    end else begin
      fb_valid <= {4{rank_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      fb_token[part]  <= rank_token;
      fb_expert[part] <= rank_local[part];
      for (int slot = 0; slot < 4; slot++) begin
        fb_keep[part][slot]         <= rank_kept[4*part + slot];
        fb_slot[part][2*slot +: 2]  <= rank_slot[4*part + slot];
      end
    end
  end

  // Place the kept candidates in their slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_token_valid <= 1'b0;
    end else begin
      slot_token_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_token <= rank_token;
    for (int slot = 0; slot < 4; slot++) begin
      logic        found;
      logic [14:0] found_score;
      logic [5:0]  found_expert;
      found        = 1'b0;
      found_score  = 15'd0;
      found_expert = 6'd0;
      for (int candidate = 0; candidate < 16; candidate++) begin
        if (rank_kept[candidate] && (rank_slot[candidate] == 2'(slot))) begin
          found        = 1'b1;
          found_score  = found_score | rank_score[candidate];
          found_expert = found_expert | {rank_local[candidate/4][4*(candidate%4)+3],
                                         2'(candidate/4),
                                         rank_local[candidate/4][4*(candidate%4) +: 3]};
        end
      end
      slot_valid[slot]  <= found;
      slot_score[slot]  <= found_score;
      slot_expert[slot] <= found_expert;
    end
  end

  // Check that the partitions run in step
  // Scan loads the partitions' registers with test patterns, so the checks
  // hold in functional mode only.
  partitions_in_step : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    (cd_valid == 4'h0) || (cd_valid == 4'hF)
  );

  tokens_in_step : assert property (
    @(posedge clk) disable iff (!rst_n || test_mode)
    cd_valid[0] |-> ((cd_token[1] == cd_token[0])
                  && (cd_token[2] == cd_token[0])
                  && (cd_token[3] == cd_token[0]))
  );

endmodule
