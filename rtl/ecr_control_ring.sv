// Control ring

module ecr_control_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_shift,
  input  logic        ring_apply,
  input  logic [15:0] ring_din,
  output logic [15:0] ring_dout,
  input  logic        apply_ack,
  output logic        apply_request,
  output logic [73:0] apply_data,
  input  logic [8:0]  core_status
);

  logic [15:0] ring_word [8];
  logic        ack_sync;
  logic        apply_pending;
  logic [8:0]  status_sync;
  logic        apply_edge;

  // Bring status and acknowledge into the ring domain
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_status_sync
    ecr_sync u_status_sync (
      .clk  (clk),
      .din  (core_status[bit_index]),
      .dout (status_sync[bit_index])
    );
  end

  ecr_sync u_ack_sync (
    .clk  (clk),
    .din  (apply_ack),
    .dout (ack_sync)
  );

  // Shift the words, or load status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_word[0] <= 16'd16;
      ring_word[1] <= 16'd2;
      ring_word[2] <= 16'hFFFF;
      ring_word[3] <= 16'hFFFF;
      ring_word[4] <= 16'hFFFF;
      ring_word[5] <= 16'hFFFF;
      ring_word[6] <= 16'd0;
      ring_word[7] <= 16'd0;
    end else if (ring_shift) begin
      for (int word = 0; word < 7; word++) begin
        ring_word[word] <= ring_word[word+1];
      end
      ring_word[7] <= ring_din;
    end else begin
      ring_word[7] <= {7'd0, status_sync};
    end
  end

  assign ring_dout = ring_word[0];

  // Hold the applied words
  // The hold register has no reset. A ring reset in mid-transfer then drops
  // only the request, and the core takes either all of the new words or none.
  assign apply_edge = ring_apply && !ring_shift && !apply_request;

  always_ff @(posedge clk) begin
    if (rst_n && apply_edge) begin
      apply_data <= {ring_word[6][1:0],
                     ring_word[5],
                     ring_word[4],
                     ring_word[3],
                     ring_word[2],
                     ring_word[1][2:0],
                     ring_word[0][4:0]};
    end
  end

  // Request and acknowledge, four phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      apply_pending <= 1'b0;
    end else if (apply_edge) begin
      apply_request <= !ack_sync;
      apply_pending <= ack_sync;
    end else if (apply_request && ack_sync) begin
      apply_request <= 1'b0;
    end else if (apply_pending && !ack_sync) begin
      apply_request <= 1'b1;
      apply_pending <= 1'b0;
    end
  end

endmodule
