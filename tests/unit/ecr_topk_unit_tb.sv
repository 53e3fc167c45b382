// Top-k unit check
`timescale 1ns / 1ps

module ecr_topk_unit_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              clear = 1'b0;
  logic              in_valid = 1'b0;
  logic [14:0]       in_score = '0;
  logic [8:0]        in_token = '0;
  logic [16*15-1:0]  entry_score;
  logic [16*9-1:0]   entry_token;

  int                model_count;
  logic [14:0]       model_score [16];
  logic [8:0]        model_token [16];
  int                errors = 0;

  always #0.5 clk = !clk;

  ecr_topk_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .in_valid    (in_valid),
    .in_score    (in_score),
    .in_token    (in_token),
    .entry_score (entry_score),
    .entry_token (entry_token)
  );

  // Insert into the sorted model
  task automatic model_insert(input logic [14:0] score, input logic [8:0] token);
    int position;
    position = model_count;
    for (int i = model_count - 1; i >= 0; i--) begin
      if (score > model_score[i]) begin
        position = i;
      end
    end
    for (int i = 15; i > position; i--) begin
      model_score[i] = model_score[i - 1];
      model_token[i] = model_token[i - 1];
    end
    if (position < 16) begin
      model_score[position] = score;
      model_token[position] = token;
    end
    if (model_count < 16) begin
      model_count++;
    end
  endtask

  // Run one pass of tokens
  task automatic run_pass(input string name, input int tokens, input int score_range, input int gap_percent);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    model_count = 0;
    for (int t = 0; t < tokens; t++) begin
      while ($urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_token = 9'(t);
      in_score = (score_range == 0) ? 15'd0 : 15'($urandom_range(score_range - 1));
      model_insert(in_score, in_token);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_score = 15'h7fff;
    repeat (3) @(negedge clk);
    check(name);
  endtask

  // Compare the entries with the model
  task automatic check(input string name);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < 16; i++) begin
      if (dut.held_valid[i] !== (i < model_count)) begin
        mismatches++;
      end else if (i < model_count) begin
        if (entry_score[15*i +: 15] !== model_score[i] || entry_token[9*i +: 9] !== model_token[i]) begin
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      errors++;
      $display("FAIL %s: %0d entries differ", name, mismatches);
    end else begin
      $display("pass %s", name);
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    run_pass("empty list", 0, 100, 0);
    run_pass("five tokens", 5, 100, 0);
    run_pass("all zero", 512, 0, 0);
    run_pass("ties, four values", 512, 4, 0);
    run_pass("full range", 512, 32768, 0);
    run_pass("full range with gaps", 512, 32768, 30);
    for (int seed = 0; seed < 20; seed++) begin
      run_pass($sformatf("random %0d", seed), $urandom_range(1, 512), $urandom_range(1, 64), 10);
    end

    // Feed an ascending stream so every insertion lands at entry 0
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    model_count = 0;
    for (int t = 0; t < 40; t++) begin
      in_valid = 1'b1;
      in_token = 9'(t);
      in_score = 15'(t * 7);
      model_insert(in_score, in_token);
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    check("ascending stream");

    if (errors == 0) begin
      $display("TOPK UNIT PASS");
    end else begin
      $error("TOPK UNIT FAIL: %0d passes differ", errors);
    end
    $finish;
  end

endmodule
