// Weight renormalization

module ecr_renorm (
  input  logic             clk,
  input  logic             rst_n,

  // Kept candidates in slot order
  input  logic             slot_token_valid,
  input  logic [8:0]       slot_token,
  input  logic [3:0]       slot_valid,
  input  logic [3:0][14:0] slot_score,
  input  logic [3:0][5:0]  slot_expert,

  // Combine word
  output logic             write_valid,
  output logic [8:0]       write_token,
  output logic [63:0]      write_weights,
  output logic [28:0]      write_meta
);

  localparam int STAGES = 17;

  // Exponent stage
  logic             exponent_valid;
  logic [8:0]       exponent_token;
  logic [3:0]       exponent_slots;
  logic [3:0][5:0]  exponent_expert;
  logic [3:0][7:0]  exponent_field;
  logic [3:0][7:0]  exponent_keep;
  logic [3:0][7:0]  significand;
  logic [7:0]       exponent_max;
  logic [7:0]       max_low;
  logic [7:0]       max_high;

  // Align stage
  logic             align_valid;
  logic [8:0]       align_token;
  logic [3:0]       align_slots;
  logic [3:0][5:0]  align_expert;
  logic [3:0][15:0] aligned;

  // Sum stage
  logic             sum_valid;
  logic [8:0]       sum_token;
  logic [3:0]       sum_slots;
  logic [3:0][5:0]  sum_expert;
  logic [3:0][15:0] sum_aligned;
  logic [17:0]      sum;
  logic             sum_zero;

  // Normalize stages
  logic             lead_valid;
  logic [8:0]       lead_token;
  logic [3:0]       lead_slots;
  logic [3:0][5:0]  lead_expert;
  logic             lead_zero;
  logic [3:0][16:0] lead_quotient;
  logic [3:0][16:0] lead_position;
  logic [14:0]      zero_sum_weight;

  // Split each score into exponent and significand
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      exponent_field[slot] = slot_score[slot][14:7];
    end
    max_low  = (exponent_field[1] > exponent_field[0]) ? exponent_field[1] : exponent_field[0];
    max_high = (exponent_field[3] > exponent_field[2]) ? exponent_field[3] : exponent_field[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= slot_token_valid;
    end
  end

  always_ff @(posedge clk) begin
    exponent_token  <= slot_token;
    exponent_slots  <= slot_valid;
    exponent_expert <= slot_expert;
    exponent_max    <= (max_high > max_low) ? max_high : max_low;
    exponent_keep   <= exponent_field;
    for (int slot = 0; slot < 4; slot++) begin
      significand[slot] <= (exponent_field[slot] == 8'd0) ? 8'd0 : {1'b1, slot_score[slot][6:0]};
    end
  end

  // Align to the largest exponent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= exponent_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_token  <= exponent_token;
    align_slots  <= exponent_slots;
    align_expert <= exponent_expert;
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0] distance;
      distance = exponent_max - exponent_keep[slot];
      if (distance > 8'd15) begin
        aligned[slot] <= 16'd0;
      end else begin
        aligned[slot] <= {significand[slot], 8'd0} >> distance[3:0];
      end
    end
  end

  // Add the aligned values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_token   <= align_token;
    sum_slots   <= align_slots;
    sum_expert  <= align_expert;
    sum_aligned <= aligned;
    sum         <= 18'(aligned[0]) + 18'(aligned[1]) + 18'(aligned[2]) + 18'(aligned[3]);
    sum_zero    <= (aligned == '0);
  end

  // Divide, one quotient bit a stage
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_divide
    logic                valid;
    logic [8:0]          token;
    logic [3:0]          slots;
    logic [3:0][5:0]     expert;
    logic                zero;
    logic [17:0]         divisor;
    logic [3:0][17:0]    remainder;
    logic [3:0][stage:0] quotient;

    logic                valid_in;
    logic [8:0]          token_in;
    logic [3:0]          slots_in;
    logic [3:0][5:0]     expert_in;
    logic                zero_in;
    logic [17:0]         divisor_in;
    logic [3:0][18:0]    remainder_in;
    logic [3:0]          quotient_bit;
    logic [3:0][17:0]    remainder_out;

    if (stage == 0) begin : g_first
      assign valid_in   = sum_valid;
      assign token_in   = sum_token;
      assign slots_in   = sum_slots;
      assign expert_in  = sum_expert;
      assign zero_in    = sum_zero;
      assign divisor_in = sum;
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign remainder_in[slot] = 19'(sum_aligned[slot]);
      end
    end else begin : g_next
      assign valid_in     = g_divide[stage-1].valid;
      assign token_in     = g_divide[stage-1].token;
      assign slots_in     = g_divide[stage-1].slots;
      assign expert_in    = g_divide[stage-1].expert;
      assign zero_in      = g_divide[stage-1].zero;
      assign divisor_in   = g_divide[stage-1].divisor;
      for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        assign remainder_in[slot] = {g_divide[stage-1].remainder[slot], 1'b0};
      end
    end

    // Subtract the divisor where it fits
    // The remainder is kept before it doubles, which the next stage does by wiring.
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [19:0] difference;
        difference          = {1'b0, remainder_in[slot]} - {2'b0, divisor_in};
        quotient_bit[slot]  = !difference[19];
        remainder_out[slot] = quotient_bit[slot] ? difference[17:0] : remainder_in[slot][17:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      token  <= token_in;
      slots  <= slots_in;
      expert <= expert_in;
      zero   <= zero_in;
    end

    // The last stage needs no divisor or remainder
    if (stage < STAGES - 1) begin : g_remainder
      always_ff @(posedge clk) begin
        divisor   <= divisor_in;
        remainder <= remainder_out;
      end
    end else begin : g_no_remainder
      assign divisor   = '0;
      assign remainder = '0;
    end

    if (stage == 0) begin : g_quotient_first
      always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
          quotient[slot] <= quotient_bit[slot];
        end
      end
    end else begin : g_quotient_next
      always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
          quotient[slot] <= {g_divide[stage-1].quotient[slot], quotient_bit[slot]};
        end
      end
    end
  end

  // Find the leading one of each quotient
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_valid <= 1'b0;
    end else begin
      lead_valid <= g_divide[STAGES-1].valid;
    end
  end

  always_ff @(posedge clk) begin
    lead_token    <= g_divide[STAGES-1].token;
    lead_slots    <= g_divide[STAGES-1].slots;
    lead_expert   <= g_divide[STAGES-1].expert;
    lead_zero     <= g_divide[STAGES-1].zero;
    lead_quotient <= g_divide[STAGES-1].quotient;
    for (int slot = 0; slot < 4; slot++) begin
      for (int position = 0; position < 17; position++) begin
        lead_position[slot][position] <= g_divide[STAGES-1].quotient[slot][position]
                                      && (g_divide[STAGES-1].quotient[slot] >> (position + 1)) == 17'd0;
      end
    end
  end

  // Pick the equal weight of a zero sum
  always_comb begin
    case (lead_slots)
      4'b0001: zero_sum_weight = 15'h3F80;
      4'b0011: zero_sum_weight = 15'h3F00;
      4'b0111: zero_sum_weight = 15'h3EAA;
      4'b1111: zero_sum_weight = 15'h3E80;
      default: zero_sum_weight = 15'h0000;
    endcase
  end

  // Form the BF16 weights, whose sign is always 0
  for (genvar slot = 0; slot < 4; slot++) begin : g_sign
    assign write_weights[16*slot + 15] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lead_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_token <= lead_token;
    write_meta  <= {(lead_slots == 4'd0), lead_slots, lead_expert};
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0]  exponent;
      logic [6:0]  fraction;
      logic [31:0] shifted;
      exponent = 8'd0;
      fraction = 7'd0;
      for (int position = 0; position < 17; position++) begin
        shifted = {15'd0, lead_quotient[slot]} << (16 - position);
        if (lead_position[slot][position]) begin
          exponent = exponent | 8'(111 + position);
          fraction = fraction | shifted[15:9];
        end
      end
      if (!lead_slots[slot]) begin
        write_weights[16*slot +: 15] <= 15'h0000;
      end else if (lead_zero) begin
        write_weights[16*slot +: 15] <= zero_sum_weight;
      end else begin
        write_weights[16*slot +: 15] <= {exponent, fraction};
      end
    end
  end

endmodule
