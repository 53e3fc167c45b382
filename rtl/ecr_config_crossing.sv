// Configuration crossing into the core

module ecr_config_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply_request,
  input  logic [73:0] apply_data,
  output logic        apply_ack,
  output logic [4:0]  capacity,
  output logic [2:0]  topk,
  output logic [63:0] active,
  output logic        bist_start,
  output logic        clear_frame_error
);

  logic request_sync;
  logic capture;

  // Synchronize the request
  ecr_sync u_request_sync (
    .clk  (clk),
    .din  (apply_request),
    .dout (request_sync)
  );

  // Acknowledge what was seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= request_sync;
    end
  end

  assign capture = request_sync && !apply_ack;

  // Take the words on the rising request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capacity          <= 5'd16;
      topk              <= 3'd2;
      active            <= '1;
      bist_start        <= 1'b0;
      clear_frame_error <= 1'b0;
    end else begin
      bist_start        <= capture && apply_data[72];
      clear_frame_error <= capture && apply_data[73];
      if (capture) begin
        capacity <= apply_data[4:0];
        topk     <= apply_data[7:5];
        active   <= apply_data[71:8];
      end
    end
  end

endmodule
