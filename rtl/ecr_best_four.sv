// Best four candidates

module ecr_best_four (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mark_valid,
  input  logic [8:0]          mark_token,
  input  logic [16*15-1:0]    mark_score,
  input  logic [15:0]         mark_selected,
  output logic                cd_valid,
  output logic [8:0]          cd_token,
  output logic [59:0]         cd_score,
  output logic [15:0]         cd_expert,
  output logic [3:0]          cd_mask
);

  logic              compare_valid;
  logic [8:0]        compare_token;
  logic [14:0]       compare_score [16];
  logic [15:0]       compare_selected;
  logic [15:0]       score_at_least [16];
  logic [4:0]        rank [16];
  logic              rank_valid;
  logic [8:0]        rank_token;
  logic [14:0]       rank_score [16];
  logic [3:0]        slot_of [16];
  logic [14:0]       slot_score [4];
  logic [3:0]        slot_expert [4];
  logic [3:0]        slot_used;

  // Compare every pair of scores
  // Only i < j is kept. Expert i beats expert j on equal scores, so the
  // reverse order is the complement.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_token    <= mark_token;
    compare_selected <= mark_selected;
    for (int i = 0; i < 16; i++) begin
      compare_score[i] <= mark_score[15*i +: 15];
      for (int j = 0; j < 16; j++) begin
        if (i < j) begin
          score_at_least[i][j] <= mark_score[15*i +: 15] >= mark_score[15*j +: 15];
        end
      end
    end
  end

  // Count the candidates ahead of each one
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + 5'(compare_selected[j] & score_at_least[j][i]);
        end else if (j > i) begin
          rank[i] = rank[i] + 5'(compare_selected[j] & !score_at_least[i][j]);
        end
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
    rank_token <= compare_token;
    for (int i = 0; i < 16; i++) begin
      rank_score[i] <= compare_score[i];
      for (int k = 0; k < 4; k++) begin
        slot_of[i][k] <= compare_selected[i] && rank[i] == 5'(k);
      end
    end
  end

  // Gather the four slots into the port registers
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_score[k]  = '0;
      slot_expert[k] = '0;
      slot_used[k]   = 1'b0;
      for (int i = 0; i < 16; i++) begin
        slot_score[k]  = slot_score[k] | (rank_score[i] & {15{slot_of[i][k]}});
        slot_expert[k] = slot_expert[k] | (4'(i) & {4{slot_of[i][k]}});
        slot_used[k]   = slot_used[k] | slot_of[i][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
    end else begin
      cd_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    cd_token <= rank_token;
    for (int k = 0; k < 4; k++) begin
      cd_score[15*k +: 15] <= slot_score[k];
      cd_expert[4*k +: 4]  <= slot_expert[k];
      cd_mask[k]           <= slot_used[k];
    end
  end

endmodule
