// Simulation model of fakeram_256x64

// Whole-word write and registered read. Read data turns unknown on any edge
// with the chip enable low, as the kit's views describe.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];
  reg fault;

  // Break this instance when +sram_fault=NAME is part of its path
  // The fault holds read-data bit 0 at 0, which a memory test must find.
  initial begin
    string name;
    string path;
    fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", name) && name.len() > 0) begin
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name)
          fault = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (fault)
        rd_out[0] <= 1'b0;
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
