// Gather-list store

module ecr_gather_store (
  input  logic              clk,
  input  logic              scan_en,

  // Write from the gather dump
  input  logic              write_valid,
  input  logic              write_buffer,
  input  logic [5:0]        write_address,
  input  logic [255:0]      write_data,

  // Read for the stream
  input  logic              read_valid,
  input  logic              read_buffer,
  input  logic [5:0]        read_address,
  output logic [255:0]      read_row,

  // Memory test
  input  logic              bist_active,
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic [7:0]        bist_address,
  input  logic              bist_pattern,
  output logic [1:0][255:0] bist_data
);

  logic [1:0]        ram_enable;
  logic [1:0]        ram_write;
  logic [1:0][5:0]   ram_address;
  logic [255:0]      ram_write_data;
  logic [1:0][255:0] ram_read_data;
  logic [1:0]        ram_clk;
  logic              read_buffer_reg;

  // Select the port of each SRAM
  // The memory test walks 256 addresses, and these SRAMs take part in the
  // lowest 64 only.
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      logic write_here;
      write_here = write_valid && (write_buffer == 1'(ram));
      if (bist_active) begin
        ram_enable[ram]  = bist_enable && (bist_address[7:6] == 2'd0);
        ram_write[ram]   = bist_write;
        ram_address[ram] = bist_address[5:0];
      end else begin
        ram_enable[ram]  = write_here || (read_valid && (read_buffer == 1'(ram)));
        ram_write[ram]   = write_here;
        ram_address[ram] = write_here ? write_address : read_address;
      end
    end
    if (bist_active) begin
      ram_write_data = {256{bist_pattern}};
    end else begin
      ram_write_data = write_data;
    end
  end

  // One SRAM per buffer, each behind its own clock gate
  for (genvar ram = 0; ram < 2; ram++) begin : g_ram
    ecr_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (ram_enable[ram]),
      .test_enable (scan_en),
      .gated_clk   (ram_clk[ram])
    );

    ecr_sram_64x256 u_list_ram (
      .clk          (ram_clk[ram]),
      .chip_enable  (ram_enable[ram]),
      .write_enable (ram_write[ram]),
      .address      (ram_address[ram]),
      .write_data   (ram_write_data),
      .read_data    (ram_read_data[ram])
    );
  end

  assign bist_data = ram_read_data;

  // Select the row in the cycle after the read
  always_ff @(posedge clk) begin
    read_buffer_reg <= read_buffer;
  end

  assign read_row = ram_read_data[read_buffer_reg];

endmodule
