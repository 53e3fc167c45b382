// Batch and memory test control

module ecr_top_ctrl (
  input  logic                clk,
  input  logic                rst_n,

  // Partition status
  input  logic [3:0]          st_pass1_done,
  input  logic [3:0]          st_bist_done,
  input  logic [3:0]          st_bist_fail,

  // Batch configuration from ingress
  input  logic [1:0][4:0]     snapshot_capacity,
  input  logic [1:0][2:0]     snapshot_topk,
  input  logic [1:0][63:0]    snapshot_active,
  input  logic                ingress_idle,
  output logic                block_batches,

  // Partition configuration and pass control
  output logic [3:0][4:0]     cfg_capacity,
  output logic [3:0][15:0]    cfg_active,
  output logic [3:0]          cfg_pass2_start,
  output logic [3:0]          cfg_bist_start,

  // Merge and combine store
  output logic [2:0]          batch_topk,
  output logic                output_buffer,
  input  logic                feedback_valid,
  input  logic                combine_write,
  input  logic [8:0]          combine_token,

  // Gather dump
  output logic [3:0]          gd_grant,
  input  logic [3:0]          gd_valid,
  input  logic [3:0][3:0]     gd_expert,
  input  logic [3:0][255:0]   gd_list,
  output logic                gather_write,
  output logic [5:0]          gather_address,
  output logic [255:0]        gather_data,

  // Egress
  output logic [1:0]          cw_pending,
  output logic [1:0]          gl_pending,
  input  logic                cw_sent,
  input  logic                cw_sent_buffer,
  input  logic                gl_sent,
  input  logic                gl_sent_buffer,

  // Memory test
  input  logic                bist_request,
  output logic                top_bist_start,
  input  logic                top_bist_finish,
  input  logic                top_bist_fail,
  output logic [8:0]          status,
  input  logic                frame_error
);

  typedef enum logic [1:0] {
    BATCH_IDLE,
    BATCH_PASS2,
    BATCH_DUMP,
    BATCH_FINISH
  } batch_state_t;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_RUN,
    BIST_PARTS,
    BIST_SETTLE
  } bist_state_t;

  batch_state_t    batch_state;
  bist_state_t     bist_state;
  logic [3:0]      pass1_done_reg;
  logic [3:0]      bist_done_reg;
  logic [3:0]      bist_fail_reg;
  logic [3:0][1:0] pass1_pending;
  logic            pass1_ready;
  logic            pass1_any;
  logic            start_pass2;
  logic            snapshot_pointer;
  logic [8:0]      feedback_count;
  logic            combine_done;
  logic [1:0]      dump_part;
  logic [3:0]      dump_row;
  logic            grant_request;
  logic [3:0]      gd_valid_reg;
  logic [3:0][3:0] gd_expert_reg;
  logic [3:0][255:0] gd_list_reg;
  logic [3:0][15:0][8:0] gd_token_reg;
  logic [3:0][15:0][2:0] gd_head_reg;
  logic [1:0]      buffer_busy;
  logic [1:0]      buffer_out;
  logic            settle_count;
  logic            bist_done;
  logic            bist_fail;
  logic            bist_busy;
  logic [3:0]      part_fail;
  logic            top_fail;

  // Register partition status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_done_reg <= 4'd0;
      bist_done_reg  <= 4'd0;
      bist_fail_reg  <= 4'd0;
      gd_valid_reg   <= 4'd0;
    end else begin
      pass1_done_reg <= st_pass1_done;
      bist_done_reg  <= st_bist_done;
      bist_fail_reg  <= st_bist_fail;
      gd_valid_reg   <= gd_valid;
    end
  end

  always_ff @(posedge clk) begin
    gd_expert_reg <= gd_expert;
  end

  // Register the used entry fields
  // Bits 12 to 9 of every entry are zero by the list format and the partition
  // ties them off, so they get no register.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int entry = 0; entry < 16; entry++) begin
        gd_token_reg[part][entry] <= gd_list[part][16*entry +: 9];
        gd_head_reg[part][entry]  <= gd_list[part][16*entry + 13 +: 3];
      end
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      for (int entry = 0; entry < 16; entry++) begin
        gd_list_reg[part][16*entry +: 16] = {gd_head_reg[part][entry], 4'd0, gd_token_reg[part][entry]};
      end
    end
  end

  // Count finished first passes per partition
  assign pass1_ready = (pass1_pending[0] != 2'd0)
                    && (pass1_pending[1] != 2'd0)
                    && (pass1_pending[2] != 2'd0)
                    && (pass1_pending[3] != 2'd0);

  assign pass1_any = (pass1_pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_pending <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        pass1_pending[part] <= pass1_pending[part]
                               + 2'(pass1_done_reg[part])
                               - 2'(start_pass2);
      end
    end
  end

  // Start pass 2 when the batch, an output buffer and the dump allow it
  assign start_pass2 = (batch_state == BATCH_IDLE)
                    && pass1_ready
                    && !buffer_busy[output_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pass2_start <= 4'd0;
    end else begin
      cfg_pass2_start <= {4{start_pass2}};
    end
  end

  // Hand each partition its own active flags
  always_ff @(posedge clk) begin
    if (start_pass2) begin
      batch_topk <= snapshot_topk[snapshot_pointer];
      for (int part = 0; part < 4; part++) begin
        cfg_capacity[part] <= snapshot_capacity[snapshot_pointer];
        for (int local_expert = 0; local_expert < 16; local_expert++) begin
          cfg_active[part][local_expert] <=
            snapshot_active[snapshot_pointer][32*(local_expert/8) + 8*part + (local_expert%8)];
        end
      end
    end
  end

  // Step through pass 2, the dump and the hand-over to egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_state      <= BATCH_IDLE;
      snapshot_pointer <= 1'b0;
      output_buffer    <= 1'b0;
      feedback_count   <= 9'd0;
      dump_part        <= 2'd0;
      dump_row         <= 4'd0;
      grant_request    <= 1'b0;
    end else begin
      grant_request <= 1'b0;
      case (batch_state)
        BATCH_IDLE: begin
          if (start_pass2) begin
            batch_state      <= BATCH_PASS2;
            snapshot_pointer <= !snapshot_pointer;
            feedback_count   <= 9'd0;
          end
        end
        BATCH_PASS2: begin
          if (feedback_valid) begin
            feedback_count <= feedback_count + 9'd1;
            if (feedback_count == 9'd511) begin
              batch_state   <= BATCH_DUMP;
              dump_part     <= 2'd0;
              dump_row      <= 4'd0;
              grant_request <= 1'b1;
            end
          end
        end
        BATCH_DUMP: begin
          if (gather_write) begin
            dump_row <= dump_row + 4'd1;
            if (dump_row == 4'd15) begin
              dump_part <= dump_part + 2'd1;
              if (dump_part == 2'd3) begin
                batch_state <= BATCH_FINISH;
              end else begin
                grant_request <= 1'b1;
              end
            end
          end
        end
        default: begin
          if (combine_done) begin
            batch_state   <= BATCH_IDLE;
            output_buffer <= !output_buffer;
          end
        end
      endcase
    end
  end

  // Note when the last combine word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_done <= 1'b0;
    end else if (start_pass2) begin
      combine_done <= 1'b0;
    end else if (combine_write && (combine_token == 9'd511)) begin
      combine_done <= 1'b1;
    end
  end

  // Grant the dump to one partition at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gd_grant <= 4'd0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        gd_grant[part] <= grant_request && (dump_part == 2'(part));
      end
    end
  end

  // Write each row at its global expert
  assign gather_write   = (batch_state == BATCH_DUMP) && gd_valid_reg[dump_part];
  assign gather_address = {gd_expert_reg[dump_part][3], dump_part, gd_expert_reg[dump_part][2:0]};
  assign gather_data    = gd_list_reg[dump_part];

  // Track the output buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 2'd0;
      buffer_out  <= 2'd0;
      cw_pending  <= 2'd0;
      gl_pending  <= 2'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (start_pass2 && (output_buffer == 1'(buffer))) begin
          buffer_busy[buffer] <= 1'b1;
        end
        if ((batch_state == BATCH_FINISH) && combine_done && (output_buffer == 1'(buffer))) begin
          buffer_out[buffer] <= 1'b1;
          cw_pending[buffer] <= 1'b1;
          gl_pending[buffer] <= 1'b1;
        end
        if (cw_sent && (cw_sent_buffer == 1'(buffer))) begin
          cw_pending[buffer] <= 1'b0;
        end
        if (gl_sent && (gl_sent_buffer == 1'(buffer))) begin
          gl_pending[buffer] <= 1'b0;
        end
        if (buffer_out[buffer] && !cw_pending[buffer] && !gl_pending[buffer]) begin
          buffer_busy[buffer] <= 1'b0;
          buffer_out[buffer]  <= 1'b0;
        end
      end
    end
  end

  // Run the memory test once every accepted batch has left
  assign block_batches = (bist_state != BIST_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state     <= BIST_IDLE;
      cfg_bist_start <= 4'd0;
      top_bist_start <= 1'b0;
      settle_count   <= 1'b0;
      bist_done      <= 1'b0;
      bist_busy      <= 1'b0;
      bist_fail      <= 1'b0;
      part_fail      <= 4'd0;
      top_fail       <= 1'b0;
    end else begin
      cfg_bist_start <= 4'd0;
      top_bist_start <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_request) begin
            bist_state <= BIST_DRAIN;
            bist_done  <= 1'b0;
            bist_busy  <= 1'b1;
            bist_fail  <= 1'b0;
            part_fail  <= 4'd0;
            top_fail   <= 1'b0;
          end
        end
        BIST_DRAIN: begin
          if (ingress_idle && (batch_state == BATCH_IDLE) && !pass1_any && (buffer_busy == 2'd0)) begin
            bist_state     <= BIST_RUN;
            cfg_bist_start <= 4'hF;
            top_bist_start <= 1'b1;
          end
        end
        BIST_RUN: begin
          if (top_bist_finish) begin
            bist_state <= BIST_PARTS;
          end
        end
        BIST_PARTS: begin
          if (bist_done_reg == 4'hF) begin
            bist_state   <= BIST_SETTLE;
            part_fail    <= bist_fail_reg;
            top_fail     <= top_bist_fail;
            bist_fail    <= (bist_fail_reg != 4'd0) || top_bist_fail;
            settle_count <= 1'b0;
          end
        end
        default: begin
          settle_count <= 1'b1;
          if (settle_count) begin
            bist_state <= BIST_IDLE;
            bist_done  <= 1'b1;
            bist_busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Report status
  // Every status bit comes straight from a register, because each one enters
  // its own synchronizer in the ring domain. Done rises two cycles after the
  // fail bits, so the ring never reads done with stale fail bits.
  assign status = {top_fail,
                   part_fail,
                   frame_error,
                   bist_busy,
                   bist_fail,
                   bist_done};

endmodule
