// Score bank march test

module ecr_bank_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [8*128-1:0] read_data,
  output logic             active,
  output logic             ram_enable,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [127:0]     ram_data,
  output logic             done,
  output logic             fail
);

  // March C- elements, with the solid background as 0 and its inverse as 1:
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic       operation;
  logic [7:0] address;
  logic       descending;
  logic       is_read;
  logic       last_operation;
  logic       last_address;
  logic       write_pattern;
  logic       expect_value;
  logic       check_pending;
  logic       check_value;
  logic       finish_pending;
  logic [7:0] ram_mismatch;

  // Decode the current operation
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign is_read        = (element == 3'd5) || (element != 3'd0 && operation == 1'b0);
  assign last_operation = (element == 3'd0) || (element == 3'd5) || operation;
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign expect_value   = (element == 3'd2) || (element == 3'd4);

  assign ram_enable  = active;
  assign ram_write   = !is_read;
  assign ram_address = address;
  assign ram_data    = {128{write_pattern}};

  // Step through the march
  // The write pattern is kept in a register of its own because it fans out
  // to the data pins of all eight SRAMs. Elements 1 and 3 write ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      element       <= '0;
      operation     <= 1'b0;
      address       <= '0;
      write_pattern <= 1'b0;
    end else if (start) begin
      active        <= 1'b1;
      element       <= '0;
      operation     <= 1'b0;
      address       <= '0;
      write_pattern <= 1'b0;
    end else if (active) begin
      operation <= !last_operation;
      if (last_operation) begin
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element == 3'd5) begin
          active <= 1'b0;
        end else begin
          element       <= element + 3'd1;
          address       <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          write_pattern <= (element == 3'd0) || (element == 3'd2);
        end
      end
    end
  end

  // Compare read data one cycle after the read
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ram_mismatch[r] = |(read_data[128*r +: 128] ^ {128{check_value}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_pending  <= 1'b0;
      finish_pending <= 1'b0;
      done           <= 1'b0;
      fail           <= 1'b0;
    end else begin
      check_pending  <= active && is_read;
      finish_pending <= active && element == 3'd5 && last_address;
      if (finish_pending) begin
        done <= 1'b1;
      end
      if (check_pending && ram_mismatch != 8'd0) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_value <= expect_value;
  end

endmodule
