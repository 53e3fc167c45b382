// Streaming top-16 unit

module ecr_topk_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              in_valid,
  input  logic [14:0]       in_score,
  input  logic [8:0]        in_token,
  output logic [16*15-1:0]  entry_score,
  output logic [16*9-1:0]   entry_token
);

  logic        unit_clk;
  logic        score_valid;
  logic [14:0] score;
  logic [8:0]  token;
  logic [14:0] held_score [16];
  logic [8:0]  held_token [16];
  logic [15:0] held_valid;
  logic [15:0] goes_before;

  // Gate the unit clock
  // The reset term keeps the clock running while rst_n is low, so the
  // synchronous reset reaches flops that would otherwise stay gated.
  ecr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear | in_valid | score_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Register the incoming score
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    score <= in_score;
    token <= in_token;
  end

  // Compare against every entry
  // Empty entries sit below valid ones, so the result is a thermometer code.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      goes_before[i] = !held_valid[i] || (score > held_score[i]);
    end
  end

  // Shift and insert
  // Every insertion grows the filled part of the list by one entry.
  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      held_valid <= '0;
    end else if (score_valid) begin
      held_valid[0] <= 1'b1;
      for (int i = 1; i < 16; i++) begin
        held_valid[i] <= held_valid[i] | held_valid[i - 1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (score_valid && !clear) begin
      if (goes_before[0]) begin
        held_score[0] <= score;
        held_token[0] <= token;
      end
      for (int i = 1; i < 16; i++) begin
        if (goes_before[i - 1]) begin
          held_score[i] <= held_score[i - 1];
          held_token[i] <= held_token[i - 1];
        end else if (goes_before[i]) begin
          held_score[i] <= score;
          held_token[i] <= token;
        end
      end
    end
  end

  // Expose the list
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      entry_score[15*i +: 15] = held_score[i];
      entry_token[9*i +: 9]   = held_token[i];
    end
  end

endmodule
