// Shift clock divider

module ecr_shift_divider (
  input  logic       test_clk,
  input  logic       test_rst_n,
  output logic [3:0] shift_clk
);

  logic       released;
  logic [1:0] phase_count;
  logic [3:0] phase_enable;

  // Synchronize the test reset
  ecr_reset_sync u_test_reset_sync (
    .clk       (test_clk),
    .rst_n_in  (test_rst_n),
    .rst_n_out (released)
  );

  // Count test clock pulses
  always_ff @(posedge test_clk) begin
    if (!released) begin
      phase_count <= 2'd0;
    end else begin
      phase_count <= phase_count + 2'd1;
    end
  end

  // Decode one phase at a time
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      phase_enable[phase] = released && (phase_count == 2'(phase));
    end
  end

  // The test enables stay low. With scan_en on them every phase would pass
  // every test clock pulse in shift mode.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    ecr_clock_gate u_phase_gate (
      .clk         (test_clk),
      .enable      (phase_enable[phase]),
      .test_enable (1'b0),
      .gated_clk   (shift_clk[phase])
    );
  end

  // Check phase spacing
  phase_one_hot : assert property (
    @(posedge test_clk) released |-> $onehot(phase_enable)
  );

  phase_first : assert property (
    @(posedge test_clk) (released && !$past(released)) |-> phase_enable[0]
  );

  phase_rotate : assert property (
    @(posedge test_clk) (released && $past(released))
      |-> (phase_enable == {$past(phase_enable[2:0]), $past(phase_enable[3])})
  );

  phase_closed : assert property (
    @(posedge test_clk) !released |-> (phase_enable == 4'd0)
  );

endmodule
