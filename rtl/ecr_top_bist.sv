// Top memory test

module ecr_top_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              finish,
  output logic              fail,

  // SRAM access
  output logic              active,
  output logic              enable,
  output logic              write,
  output logic [7:0]        address,
  output logic              pattern,

  // Read data of the ten SRAMs
  input  logic [3:0][63:0]  weight_data,
  input  logic [3:0][31:0]  meta_data,
  input  logic [1:0][255:0] list_data
);

  // March C- elements
  //   0  up    write 0
  //   1  up    read 0, write 1
  //   2  up    read 1, write 0
  //   3  down  read 0, write 1
  //   4  down  read 1, write 0
  //   5  up    read 0
  logic [2:0] element;
  logic [7:0] step;
  logic       write_phase;
  logic       running;
  logic       last_step;
  logic       read_element;
  logic       read_value;
  logic       check;
  logic       check_value;
  logic       check_pending;
  logic       check_list_pending;
  logic       check_value_pending;
  logic [2:0] drain;
  logic [9:0] mismatch;
  logic [9:0] mismatch_reg;
  logic       mismatch_valid;

  assign read_element = (element != 3'd0);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign last_step    = (step == 8'd255) && (write_phase || (element == 3'd5) || (element == 3'd0));

  // Walk the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      element     <= 3'd0;
      step        <= 8'd0;
      write_phase <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      element     <= 3'd0;
      step        <= 8'd0;
      write_phase <= 1'b0;
    end else if (running) begin
      if ((element == 3'd0) || (element == 3'd5) || write_phase) begin
        write_phase <= 1'b0;
        step        <= step + 8'd1;
        if (last_step) begin
          element <= element + 3'd1;
          running <= (element != 3'd5);
        end
      end else begin
        write_phase <= 1'b1;
      end
    end
  end

  // Drive the SRAMs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      enable  <= 1'b0;
      write   <= 1'b0;
      address <= 8'd0;
      pattern <= 1'b0;
      check   <= 1'b0;
    end else begin
      active  <= running || start;
      enable  <= running;
      write   <= running && ((element == 3'd0) || write_phase);
      address <= ((element == 3'd3) || (element == 3'd4)) ? ~step : step;
      pattern <= (element == 3'd0) ? 1'b0 : (read_value ^ write_phase);
      check   <= running && read_element && !write_phase;
    end
  end

  // Compare in the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending       <= 1'b0;
      check_list_pending  <= 1'b0;
      check_value_pending <= 1'b0;
    end else begin
      check_pending       <= check;
      check_list_pending  <= check && (address[7:6] == 2'd0);
      check_value_pending <= check_value;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_value;
  end

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      mismatch[ram]   = (weight_data[ram] != {64{check_value_pending}});
      mismatch[4+ram] = (meta_data[ram] != {32{check_value_pending}});
    end
    for (int ram = 0; ram < 2; ram++) begin
      mismatch[8+ram] = check_list_pending && (list_data[ram] != {256{check_value_pending}});
    end
  end

  always_ff @(posedge clk) begin
    mismatch_reg <= mismatch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= check_pending;
    end
  end

  // Collect the fail flag a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (mismatch_valid && (mismatch_reg != 10'd0)) begin
      fail <= 1'b1;
    end
  end

  // Report the end once the last compare is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain  <= 3'd0;
      finish <= 1'b0;
    end else begin
      drain  <= {drain[1:0], running && last_step && (element == 3'd5)};
      finish <= drain[2];
    end
  end

endmodule
