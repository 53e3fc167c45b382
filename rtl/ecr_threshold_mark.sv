// Threshold and mark

module ecr_threshold_mark (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [4:0]             capacity,
  input  logic [15:0]            active,
  input  logic [16*16*15-1:0]    list_score,
  input  logic [16*16*9-1:0]     list_token,
  output logic                   thresholds_taken,
  input  logic                   row_valid,
  input  logic [8:0]             row_token,
  input  logic [16*15-1:0]       row_score,
  output logic                   mark_valid,
  output logic [8:0]             mark_token,
  output logic [16*15-1:0]       mark_score,
  output logic [15:0]            mark_selected
);

  logic [15:0] entry_select;
  logic [15:0] expert_enable;
  logic        take_pending;
  logic [14:0] threshold_score [16];
  logic [8:0]  threshold_token [16];
  logic [14:0] picked_score [16];
  logic [8:0]  picked_token [16];
  logic [15:0] row_selected;

  // Decode the capacity
  // Entry capacity-1 holds the threshold. Capacity 0 turns every expert off
  // and capacities above 16 read entry 15.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      expert_enable <= (capacity == 5'd0) ? 16'd0 : active;
      for (int i = 0; i < 16; i++) begin
        entry_select[i] <= (capacity >= 5'd16) ? (i == 15) : (capacity == 5'(i + 1));
      end
    end
  end

  assign thresholds_taken = take_pending;

  // Pick each expert's threshold entry
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      picked_score[e] = '0;
      picked_token[e] = '0;
      for (int i = 0; i < 16; i++) begin
        picked_score[e] = picked_score[e] | (list_score[(16*e + i)*15 +: 15] & {15{entry_select[i]}});
        picked_token[e] = picked_token[e] | (list_token[(16*e + i)*9 +: 9] & {9{entry_select[i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pending) begin
      for (int e = 0; e < 16; e++) begin
        threshold_score[e] <= picked_score[e];
        threshold_token[e] <= picked_token[e];
      end
    end
  end

  // Mark the selecting experts
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      row_selected[e] = expert_enable[e]
                     && ((row_score[15*e +: 15] > threshold_score[e])
                      || (row_score[15*e +: 15] == threshold_score[e] && row_token <= threshold_token[e]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    mark_token    <= row_token;
    mark_score    <= row_score;
    mark_selected <= row_valid ? row_selected : 16'd0;
  end

endmodule
