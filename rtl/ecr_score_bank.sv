// Score bank

module ecr_score_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic               write_buffer,
  input  logic               write_lane,
  input  logic [8:0]         write_token,
  input  logic [127:0]       write_data,
  input  logic               pass1_read,
  input  logic               pass1_buffer,
  input  logic [8:0]         pass1_token,
  input  logic               pass2_read,
  input  logic               pass2_buffer,
  input  logic [8:0]         pass2_token,
  input  logic               bist_active,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [7:0]         bist_address,
  input  logic [127:0]       bist_data,
  output logic               pass1_valid,
  output logic [8:0]         pass1_row_token,
  output logic [16*15-1:0]   pass1_row,
  output logic               pass2_valid,
  output logic [8:0]         pass2_row_token,
  output logic [16*15-1:0]   pass2_row,
  output logic [8*128-1:0]   bist_read_data
);

  logic         bank_clk;
  logic         bank_enable;
  logic [7:0]   ram_enable;
  logic [7:0]   ram_write;
  logic [7:0]   buffer_address [2];
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data [8];
  logic         pass1_pending;
  logic         pass1_pending_buffer;
  logic         pass1_pending_half;
  logic [8:0]   pass1_pending_token;
  logic         pass2_pending;
  logic         pass2_pending_buffer;
  logic         pass2_pending_half;
  logic [8:0]   pass2_pending_token;
  logic [255:0] pass1_selected;
  logic [255:0] pass2_selected;

  // Gate the bank clock
  assign bank_enable = write_valid | pass1_read | pass2_read | bist_active
                     | pass1_pending | pass2_pending | pass1_valid | pass2_valid
                     | ~rst_n;

  ecr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Decode the SRAM controls
  // SRAM index is 4*buffer + 2*token half + lane. Each buffer has one user at
  // a time, so the address only needs a priority between the three ports.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (pass1_read && pass1_buffer == 1'(b)) begin
        buffer_address[b] = pass1_token[7:0];
      end else if (pass2_read && pass2_buffer == 1'(b)) begin
        buffer_address[b] = pass2_token[7:0];
      end else begin
        buffer_address[b] = write_token[7:0];
      end
    end

    for (int r = 0; r < 8; r++) begin
      ram_enable[r] = (write_valid && write_buffer == r[2] && write_token[8] == r[1] && write_lane == r[0])
                    || (pass1_read && pass1_buffer == r[2] && pass1_token[8] == r[1])
                    || (pass2_read && pass2_buffer == r[2] && pass2_token[8] == r[1]);
      ram_write[r]  = write_valid && write_buffer == r[2] && write_token[8] == r[1] && write_lane == r[0];
    end
  end

  assign ram_write_data = bist_active ? bist_data : write_data;

  // Instantiate the SRAMs
  for (genvar r = 0; r < 8; r++) begin : g_ram
    ecr_sram_256x128 u_sram (
      .clk          (bank_clk),
      .chip_enable  (bist_active ? bist_enable : ram_enable[r]),
      .write_enable (bist_active ? bist_write : ram_write[r]),
      .address      (bist_active ? bist_address : buffer_address[r / 4]),
      .write_data   (ram_write_data),
      .read_data    (ram_read_data[r])
    );

    assign bist_read_data[128*r +: 128] = ram_read_data[r];
  end

  // Track reads in flight
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      pass1_pending <= 1'b0;
      pass2_pending <= 1'b0;
      pass1_valid   <= 1'b0;
      pass2_valid   <= 1'b0;
    end else begin
      pass1_pending <= pass1_read;
      pass2_pending <= pass2_read;
      pass1_valid   <= pass1_pending;
      pass2_valid   <= pass2_pending;
    end
  end

  always_ff @(posedge bank_clk) begin
    pass1_pending_buffer <= pass1_buffer;
    pass1_pending_half   <= pass1_token[8];
    pass1_pending_token  <= pass1_token;
    pass2_pending_buffer <= pass2_buffer;
    pass2_pending_half   <= pass2_token[8];
    pass2_pending_token  <= pass2_token;
  end

  // Select the token row just read
  assign pass1_selected = {ram_read_data[{pass1_pending_buffer, pass1_pending_half, 1'b1}],
                           ram_read_data[{pass1_pending_buffer, pass1_pending_half, 1'b0}]};
  assign pass2_selected = {ram_read_data[{pass2_pending_buffer, pass2_pending_half, 1'b1}],
                           ram_read_data[{pass2_pending_buffer, pass2_pending_half, 1'b0}]};

  // Capture in the cycle after the read
  // The SRAM output turns unknown on the next edge with chip enable low, so
  // the row is taken only while it is fresh. Bit 15 of each lane is the sign,
  // which clamping has already cleared.
  always_ff @(posedge bank_clk) begin
    if (pass1_pending) begin
      pass1_row_token <= pass1_pending_token;
      for (int e = 0; e < 16; e++) begin
        pass1_row[15*e +: 15] <= pass1_selected[16*e +: 15];
      end
    end
    if (pass2_pending) begin
      for (int e = 0; e < 16; e++) begin
        pass2_row[15*e +: 15] <= pass2_selected[16*e +: 15];
      end
    end
  end

  // Reset the pass-2 token
  // It reaches the candidate port even while cd_valid is low.
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      pass2_row_token <= '0;
    end else if (pass2_pending) begin
      pass2_row_token <= pass2_pending_token;
    end
  end

endmodule
