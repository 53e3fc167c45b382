// Ingress

module ecr_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [511:0]        ing_data,
  input  logic                ing_last,
  input  logic [4:0]          config_capacity,
  input  logic [2:0]          config_topk,
  input  logic [63:0]         config_active,
  input  logic                block_batches,
  input  logic                clear_frame_error,
  output logic                frame_error,
  output logic                idle,
  output logic [3:0]          sc_valid,
  output logic [3:0]          sc_beat,
  output logic [3:0][127:0]   sc_data,
  output logic [3:0]          sc_last,
  input  logic [3:0]          st_buf_free,
  output logic [1:0][4:0]     snapshot_capacity,
  output logic [1:0][2:0]     snapshot_topk,
  output logic [1:0][63:0]    snapshot_active
);

  logic            ready_reg;
  logic            accept;
  logic [9:0]      beat_count;
  logic [9:0]      beat_count_next;
  logic            first_beat;
  logic            final_beat;
  logic [1:0]      credits;
  logic [1:0]      credits_next;
  logic [3:0]      buf_free_reg;
  logic [3:0][1:0] buf_free_pending;
  logic            credit_return;
  logic            snapshot_pointer;
  logic [4:0]      capacity_clamped;
  logic [2:0]      topk_clamped;

  // Gate the handshake with the reset
  assign ing_ready  = ready_reg && rst_n;
  assign accept     = ing_valid && ing_ready;
  assign first_beat = (beat_count == 10'd0);
  assign final_beat = (beat_count == 10'd1023);

  // Count beats of the batch
  assign beat_count_next = beat_count + 10'(accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 10'd0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  // Flag beats where ing_last disagrees with the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (accept && (ing_last != final_beat)) begin
      frame_error <= 1'b1;
    end else if (clear_frame_error) begin
      frame_error <= 1'b0;
    end
  end

  // Collect buffer free pulses from every partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_free_reg <= 4'd0;
    end else begin
      buf_free_reg <= st_buf_free;
    end
  end

  assign credit_return = (buf_free_pending[0] != 2'd0)
                      && (buf_free_pending[1] != 2'd0)
                      && (buf_free_pending[2] != 2'd0)
                      && (buf_free_pending[3] != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_free_pending <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        buf_free_pending[part] <= buf_free_pending[part]
                                  + 2'(buf_free_reg[part])
                                  - 2'(credit_return);
      end
    end
  end

  // Track bank buffer credits
  assign credits_next = credits - 2'(accept && first_beat) + 2'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits_next;
    end
  end

  // Register ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= (beat_count_next != 10'd0)
                || ((credits_next != 2'd0) && !block_batches);
    end
  end

  assign idle = first_beat && (credits == 2'd2) && (buf_free_pending == '0);

  // Write half rows to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 4'd0;
      sc_last  <= 4'd0;
    end else begin
      sc_valid <= {4{accept}};
      sc_last  <= {4{accept && final_beat}};
    end
  end

  always_ff @(posedge clk) begin
    sc_beat <= {4{beat_count[0]}};
  end

  // Clamp scores on the way in
  // A clamped score is never negative, so its sign bit is tied low and needs
  // no register.
  for (genvar lane = 0; lane < 32; lane++) begin : g_clamp
    logic [15:0] score_in;
    logic [14:0] score_clamped;

    assign score_in = ing_data[16*lane +: 16];

    always_comb begin
      if (score_in[15] || (score_in[14:7] == 8'h00)) begin
        score_clamped = 15'h0000;
      end else if (score_in[14:7] == 8'hFF) begin
        score_clamped = (score_in[6:0] == 7'd0) ? 15'h7F7F : 15'h0000;
      end else begin
        score_clamped = score_in[14:0];
      end
    end

    always_ff @(posedge clk) begin
      sc_data[lane/8][16*(lane%8) +: 15] <= score_clamped;
    end

    assign sc_data[lane/8][16*(lane%8) + 15] = 1'b0;
  end

  // Snapshot the configuration at the first beat
  assign capacity_clamped = (config_capacity > 5'd16) ? 5'd16 : config_capacity;

  always_comb begin
    if (config_topk == 3'd0) begin
      topk_clamped = 3'd1;
    end else if (config_topk > 3'd4) begin
      topk_clamped = 3'd4;
    end else begin
      topk_clamped = config_topk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pointer <= 1'b0;
    end else if (accept && first_beat) begin
      snapshot_pointer <= !snapshot_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first_beat) begin
      snapshot_capacity[snapshot_pointer] <= capacity_clamped;
      snapshot_topk[snapshot_pointer]     <= topk_clamped;
      snapshot_active[snapshot_pointer]   <= config_active;
    end
  end

endmodule
