// Partition control

module ecr_partition_ctrl #(
  parameter int ROUNDS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sc_valid,
  input  logic         sc_beat,
  input  logic [127:0] sc_data,
  input  logic         sc_last,
  input  logic [4:0]   cfg_capacity,
  input  logic [15:0]  cfg_active,
  input  logic         cfg_pass2_start,
  input  logic         cfg_bist_start,
  output logic         st_buf_free,
  output logic         st_pass1_done,
  output logic         write_valid,
  output logic         write_buffer,
  output logic         write_lane,
  output logic [8:0]   write_token,
  output logic [127:0] write_data,
  output logic         pass1_read,
  output logic         pass1_buffer,
  output logic [8:0]   pass1_token,
  output logic         pass1_round,
  output logic         topk_clear,
  output logic         list_store,
  output logic         pass2_start,
  output logic [4:0]   pass2_capacity,
  output logic [15:0]  pass2_active,
  input  logic         thresholds_taken,
  output logic         pass2_read,
  output logic         pass2_buffer,
  output logic [8:0]   pass2_token,
  output logic         bist_start
);

  logic       score_valid;
  logic       score_last;
  logic [9:0] half_row;
  logic [1:0] awaiting_pass1;
  logic       pass1_busy;
  logic       pass1_launch;
  logic [2:0] pass1_finish;
  logic       lists_held;
  logic       last_round;
  logic       round_end;
  logic       round_restart;

  // Register the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      pass2_start <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      score_valid <= sc_valid;
      pass2_start <= cfg_pass2_start;
      bist_start  <= cfg_bist_start;
    end
  end

  always_ff @(posedge clk) begin
    score_last     <= sc_last;
    write_lane     <= sc_beat;
    write_data     <= sc_data;
    pass2_capacity <= cfg_capacity;
    pass2_active   <= cfg_active;
  end

  // Count the half rows of the batch being written
  assign write_valid = score_valid;
  assign write_token = half_row[9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_row       <= '0;
      write_buffer   <= 1'b0;
      awaiting_pass1 <= '0;
    end else begin
      if (score_valid && score_last) begin
        half_row     <= '0;
        write_buffer <= !write_buffer;
      end else if (score_valid) begin
        half_row <= half_row + 10'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (score_valid && score_last && write_buffer == 1'(b)) begin
          awaiting_pass1[b] <= 1'b1;
        end else if (pass1_launch && pass1_buffer == 1'(b)) begin
          awaiting_pass1[b] <= 1'b0;
        end
      end
    end
  end

  // Launch pass 1
  // The lists of the previous batch stay in the top-k units until pass 2
  // takes its thresholds, because the capacity arrives only with that start.
  assign pass1_launch  = awaiting_pass1[pass1_buffer] && !pass1_busy && !lists_held;
  assign last_round    = pass1_round == 1'(ROUNDS - 1);
  assign round_restart = round_end && !last_round;
  assign list_store    = round_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_busy    <= 1'b0;
      pass1_read    <= 1'b0;
      pass1_token   <= '0;
      pass1_buffer  <= 1'b0;
      pass1_round   <= 1'b0;
      pass1_finish  <= '0;
      round_end     <= 1'b0;
      topk_clear    <= 1'b0;
      lists_held    <= 1'b0;
      st_pass1_done <= 1'b0;
    end else begin
      topk_clear    <= pass1_launch || round_restart;
      pass1_finish  <= {pass1_finish[1:0], pass1_read && pass1_token == 9'd511};
      round_end     <= pass1_finish[2];
      st_pass1_done <= pass1_finish[2] && last_round;

      if (pass1_launch) begin
        pass1_busy <= 1'b1;
        pass1_read <= 1'b1;
      end else if (round_restart) begin
        pass1_read  <= 1'b1;
        pass1_round <= pass1_round + 1'b1;
      end else if (round_end) begin
        pass1_busy  <= 1'b0;
        pass1_round <= 1'b0;
      end

      if (pass1_read) begin
        pass1_token <= pass1_token + 9'd1;
        if (pass1_token == 9'd511) begin
          pass1_read <= 1'b0;
          if (last_round) begin
            pass1_buffer <= !pass1_buffer;
          end
        end
      end

      if (pass1_finish[2] && last_round) begin
        lists_held <= 1'b1;
      end else if (thresholds_taken) begin
        lists_held <= 1'b0;
      end
    end
  end

  // Run pass 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_read   <= 1'b0;
      pass2_token  <= '0;
      pass2_buffer <= 1'b0;
      st_buf_free  <= 1'b0;
    end else begin
      st_buf_free <= pass2_read && pass2_token == 9'd511;
      if (pass2_start) begin
        pass2_read <= 1'b1;
      end else if (pass2_read) begin
        pass2_token <= pass2_token + 9'd1;
        if (pass2_token == 9'd511) begin
          pass2_read   <= 1'b0;
          pass2_buffer <= !pass2_buffer;
        end
      end
    end
  end

endmodule
