// Combine-weight store

module ecr_combine_store (
  input  logic             clk,
  input  logic             scan_en,

  // Write from the renormalization
  input  logic             write_valid,
  input  logic             write_buffer,
  input  logic [8:0]       write_token,
  input  logic [63:0]      write_weights,
  input  logic [28:0]      write_meta,

  // Read for the stream
  input  logic             read_valid,
  input  logic             read_buffer,
  input  logic [8:0]       read_token,
  output logic [101:0]     read_beat,

  // Memory test
  input  logic             bist_active,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_pattern,
  output logic [3:0][63:0] bist_weight_data,
  output logic [3:0][31:0] bist_meta_data
);

  logic [3:0]       ram_enable;
  logic [3:0]       ram_write;
  logic [3:0][7:0]  ram_address;
  logic [63:0]      weight_write_data;
  logic [31:0]      meta_write_data;
  logic [3:0][63:0] weight_read_data;
  logic [3:0][31:0] meta_read_data;
  logic [1:0]       buffer_clk;
  logic             read_buffer_reg;
  logic [8:0]       read_token_reg;
  logic [1:0]       read_select;

  // Select the port of each SRAM
  // Writes and reads never meet on one SRAM, because a buffer is read only
  // after its last word was written.
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      logic write_here;
      write_here = write_valid && ({write_buffer, write_token[8]} == 2'(ram));
      if (bist_active) begin
        ram_enable[ram]  = bist_enable;
        ram_write[ram]   = bist_write;
        ram_address[ram] = bist_address;
      end else begin
        ram_enable[ram]  = write_here || (read_valid && ({read_buffer, read_token[8]} == 2'(ram)));
        ram_write[ram]   = write_here;
        ram_address[ram] = write_here ? write_token[7:0] : read_token[7:0];
      end
    end
    if (bist_active) begin
      weight_write_data = {64{bist_pattern}};
      meta_write_data   = {32{bist_pattern}};
    end else begin
      weight_write_data = write_weights;
      meta_write_data   = {3'd0, write_meta};
    end
  end

  // Gate each buffer's clock
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    ecr_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (ram_enable[2*buffer] || ram_enable[2*buffer+1]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[buffer])
    );
  end

  // Weights and fields, by buffer and token half
  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    ecr_sram_256x64 u_weight_ram (
      .clk          (buffer_clk[ram/2]),
      .chip_enable  (ram_enable[ram]),
      .write_enable (ram_write[ram]),
      .address      (ram_address[ram]),
      .write_data   (weight_write_data),
      .read_data    (weight_read_data[ram])
    );

    ecr_sram_256x32 u_meta_ram (
      .clk          (buffer_clk[ram/2]),
      .chip_enable  (ram_enable[ram]),
      .write_enable (ram_write[ram]),
      .address      (ram_address[ram]),
      .write_data   (meta_write_data),
      .read_data    (meta_read_data[ram])
    );
  end

  assign bist_weight_data = weight_read_data;
  assign bist_meta_data   = meta_read_data;

  // Assemble the beat in the cycle after the read
  always_ff @(posedge clk) begin
    read_buffer_reg <= read_buffer;
    read_token_reg  <= read_token;
  end

  assign read_select = {read_buffer_reg, read_token_reg[8]};

  assign read_beat = {read_token_reg,
                      meta_read_data[read_select][28:0],
                      weight_read_data[read_select]};

endmodule
