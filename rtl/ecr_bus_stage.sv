// Activation bus stage

// The bus carries no reset: its owner times the crossing in cycles and
// ignores the first values after power-up.
module ecr_bus_stage #(
  parameter int WIDTH = 521
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
