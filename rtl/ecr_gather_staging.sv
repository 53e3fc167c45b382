// Gather staging

module ecr_gather_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fb_valid,
  input  logic [8:0]   fb_token,
  input  logic [3:0]   fb_keep,
  input  logic [15:0]  fb_expert,
  input  logic [7:0]   fb_slot,
  input  logic         gd_grant,
  output logic         gd_valid,
  output logic [3:0]   gd_expert,
  output logic [255:0] gd_list
);

  logic        feedback_valid;
  logic [8:0]  feedback_token;
  logic [3:0]  feedback_keep;
  logic [15:0] feedback_expert;
  logic [7:0]  feedback_slot;
  logic        grant;
  logic        dumping;
  logic [3:0]  dump_expert;
  logic [15:0] entry_valid [16];
  logic [1:0]  entry_slot [16][16];
  logic [8:0]  entry_token [16][16];
  logic [15:0] append;
  logic [1:0]  append_slot [16];
  logic [15:0] write_here [16];
  logic [11:0] dump_entry [16];

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_valid <= 1'b0;
      grant          <= 1'b0;
    end else begin
      feedback_valid <= fb_valid;
      grant          <= gd_grant;
    end
  end

  always_ff @(posedge clk) begin
    feedback_token  <= fb_token;
    feedback_keep   <= fb_keep;
    feedback_expert <= fb_expert;
    feedback_slot   <= fb_slot;
  end

  // Route each kept candidate to its list
  // The four candidates of a token name different experts, so at most one
  // of them lands on a given list.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      append[e]      = 1'b0;
      append_slot[e] = '0;
      for (int j = 0; j < 4; j++) begin
        if (feedback_valid && feedback_keep[j] && feedback_expert[4*j +: 4] == 4'(e)) begin
          append[e]      = 1'b1;
          append_slot[e] = append_slot[e] | feedback_slot[2*j +: 2];
        end
      end
      for (int i = 0; i < 16; i++) begin
        write_here[e][i] = append[e] && !entry_valid[e][i] && (i == 0 || entry_valid[e][i - 1]);
      end
    end
  end

  // Append, or shift the lists toward the port while dumping
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= '0;
      end else if (dumping) begin
        entry_valid[e] <= (e == 15) ? 16'd0 : entry_valid[e + 1];
      end else begin
        entry_valid[e] <= entry_valid[e] | write_here[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      for (int i = 0; i < 16; i++) begin
        if (dumping) begin
          if (e < 15) begin
            entry_slot[e][i]  <= entry_slot[e + 1][i];
            entry_token[e][i] <= entry_token[e + 1][i];
          end
        end else if (write_here[e][i]) begin
          entry_slot[e][i]  <= append_slot[e];
          entry_token[e][i] <= feedback_token;
        end
      end
    end
  end

  // Count the dump rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dumping     <= 1'b0;
      dump_expert <= '0;
    end else if (dumping) begin
      dump_expert <= dump_expert + 4'd1;
      if (dump_expert == 4'd15) begin
        dumping <= 1'b0;
      end
    end else if (grant) begin
      dumping     <= 1'b1;
      dump_expert <= '0;
    end
  end

  // Drive the dump port
  // Entries past the end of a list keep stale fields, so they are zeroed here.
  // Bits 12 to 9 of every entry are constant zero and get no register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gd_valid <= 1'b0;
    end else begin
      gd_valid <= dumping;
    end
  end

  always_ff @(posedge clk) begin
    gd_expert <= dump_expert;
    for (int i = 0; i < 16; i++) begin
      dump_entry[i] <= entry_valid[0][i] ? {1'b1, entry_slot[0][i], entry_token[0][i]} : 12'd0;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_dump_entry
    assign gd_list[16*i +: 16] = {dump_entry[i][11:9], 4'b0000, dump_entry[i][8:0]};
  end

endmodule
