// Two-stage synchronizer

module ecr_sync (
  input  logic clk,
  input  logic din,
  output logic dout
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= din;
    stage2 <= stage1;
  end

  assign dout = stage2;

endmodule
