// SRAM access monitor

module sram_access_monitor #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    chip_enable,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic                    fault
);

  sram_access_pkg::sram_record record;

  // Enroll under the SRAM's own path, after the model has read its fault plusarg
  initial begin
    string path;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 18);
    #0;
    record = sram_access_pkg::enroll(path, 1 << ADDRESS_BITS, fault === 1'b1);
  end

  always @(posedge clk) begin
    if (sram_access_pkg::counting && chip_enable !== 1'b0)
      record.note(chip_enable, write_enable, 8'(address), sram_access_pkg::core_cycle);
  end

endmodule
