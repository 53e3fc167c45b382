// Renormalization unit test

`timescale 1ns/1ps

module ecr_renorm_tb;

  localparam int CASES = 600;

  logic             clk;
  logic             rst_n;
  logic             slot_token_valid;
  logic [8:0]       slot_token;
  logic [3:0]       slot_valid;
  logic [3:0][14:0] slot_score;
  logic [3:0][5:0]  slot_expert;
  logic             write_valid;
  logic [8:0]       write_token;
  logic [63:0]      write_weights;
  logic [28:0]      write_meta;

  logic [63:0]      expected_weights [$];
  logic [28:0]      expected_meta [$];
  logic [8:0]       expected_token [$];
  int               errors;
  int               checked;
  int               sent;

  ecr_renorm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_token_valid (slot_token_valid),
    .slot_token       (slot_token),
    .slot_valid       (slot_valid),
    .slot_score       (slot_score),
    .slot_expert      (slot_expert),
    .write_valid      (write_valid),
    .write_token      (write_token),
    .write_weights    (write_weights),
    .write_meta       (write_meta)
  );

  // Compute the weights the way the rule states them
  function automatic logic [63:0] reference_weights(input int kept, input logic [3:0][14:0] score);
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
      significand = (exponent[slot] == 0) ? 0 : (128 + longint'(score[slot][6:0]));
      if (largest - exponent[slot] > 15) begin
        aligned[slot] = 0;
      end else begin
        aligned[slot] = (significand * 256) >> (largest - exponent[slot]);
      end
      sum += aligned[slot];
    end
    for (int slot = 0; slot < kept; slot++) begin
      if (sum == 0) begin
        case (kept)
          1: weights[16*slot +: 16] = 16'h3F80;
          2: weights[16*slot +: 16] = 16'h3F00;
          3: weights[16*slot +: 16] = 16'h3EAA;
          default: weights[16*slot +: 16] = 16'h3E80;
        endcase
      end else begin
        quotient = (aligned[slot] * 65536) / sum;
        if (quotient != 0) begin
          position = 0;
          for (int bit_index = 0; bit_index < 17; bit_index++) begin
            if (quotient[bit_index]) position = bit_index;
          end
          weights[16*slot +: 16] = {1'b0, 8'(111 + position), 7'((quotient << (16 - position)) >> 9)};
        end
      end
    end
    return weights;
  endfunction

  // Draw a score, often at the edges
  function automatic logic [14:0] draw_score(input int base_exponent);
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 15'd0;
      1: return {8'd0, 7'($urandom)};
      2: return 15'h7F7F;
      3: return {8'(base_exponent), 7'd0};
      4: return {8'(base_exponent), 7'h7F};
      5: return {8'(base_exponent - $urandom_range(14, 17)), 7'($urandom)};
      default: return {8'(base_exponent - $urandom_range(0, 6)), 7'($urandom)};
    endcase
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // Send one token a cycle
  initial begin
    errors           = 0;
    sent             = 0;
    rst_n            = 1'b0;
    slot_token_valid = 1'b0;
    slot_valid       = '0;
    slot_score       = '0;
    slot_expert      = '0;
    slot_token       = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    $display("renorm: sending %0d tokens", CASES);
    for (int case_index = 0; case_index < CASES; case_index++) begin
      int          kept;
      int          base_exponent;
      logic [3:0][14:0] score;
      logic [3:0][5:0]  expert;
      kept          = (case_index < 8) ? (case_index % 5) : $urandom_range(0, 4);
      base_exponent = $urandom_range(20, 254);
      score         = '0;
      expert        = '0;
      for (int slot = 0; slot < kept; slot++) begin
        score[slot]  = (case_index % 50 == 7) ? 15'd0 : draw_score(base_exponent);
        expert[slot] = 6'($urandom);
      end
      @(negedge clk);
      slot_token_valid = ($urandom_range(0, 7) != 0) || (case_index < 40);
      if (!slot_token_valid) begin
        @(negedge clk);
        slot_token_valid = 1'b1;
      end
      slot_token  = 9'(case_index);
      slot_valid  = 4'((1 << kept) - 1);
      slot_score  = score;
      slot_expert = expert;
      expected_token.push_back(9'(case_index));
      expected_weights.push_back(reference_weights(kept, score));
      expected_meta.push_back({(kept == 0), 4'((1 << kept) - 1), expert});
      sent++;
    end
    @(negedge clk);
    slot_token_valid = 1'b0;
  end

  // Compare each combine word
  initial begin
    checked = 0;
    @(posedge rst_n);
    fork
      begin
        while (checked < CASES) begin
          @(posedge clk);
          #0.1;
          if (write_valid) begin
            logic [63:0] weights;
            logic [28:0] meta;
            logic [8:0]  token;
            token   = expected_token.pop_front();
            weights = expected_weights.pop_front();
            meta    = expected_meta.pop_front();
            if ((write_token !== token) || (write_weights !== weights) || (write_meta !== meta)) begin
              $error("token %0d: weights %h meta %h, expected token %0d weights %h meta %h",
                     write_token, write_weights, write_meta, token, weights, meta);
              errors++;
            end
            checked++;
            if (checked % 200 == 0) $display("renorm: %0d tokens checked", checked);
          end
        end
      end
      begin
        repeat (CASES * 4) @(posedge clk);
        $error("renorm: time-out after %0d tokens", checked);
        errors++;
      end
    join_any
    disable fork;
    if (errors == 0) begin
      $display("ecr_renorm_tb PASS (%0d tokens)", checked);
    end else begin
      $display("ecr_renorm_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
