// Control ring unit test

`timescale 1ns/1ps

module ecr_control_ring_tb;

  logic        ring_clk;
  logic        core_clk;
  logic        ring_rst_n;
  logic        core_rst_n;
  logic        ring_rst_sync_n;
  logic        core_rst_sync_n;
  logic        ring_shift;
  logic        ring_apply;
  logic [15:0] ring_din;
  logic [15:0] ring_dout;
  logic        apply_ack;
  logic        apply_request;
  logic [73:0] apply_data;
  logic [8:0]  core_status;
  logic [4:0]  capacity;
  logic [2:0]  topk;
  logic [63:0] active;
  logic        bist_start;
  logic        clear_frame_error;
  int          errors;
  int          bist_pulses;
  int          clear_pulses;

  ecr_reset_sync u_ring_reset_sync (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_n_out(ring_rst_sync_n));
  ecr_reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_rst_sync_n));

  ecr_control_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .ring_shift    (ring_shift),
    .ring_apply    (ring_apply),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .apply_ack     (apply_ack),
    .apply_request (apply_request),
    .apply_data    (apply_data),
    .core_status   (core_status)
  );

  ecr_config_crossing u_crossing (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .apply_request     (apply_request),
    .apply_data        (apply_data),
    .apply_ack         (apply_ack),
    .capacity          (capacity),
    .topk              (topk),
    .active            (active),
    .bist_start        (bist_start),
    .clear_frame_error (clear_frame_error)
  );

  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = !ring_clk;
  end

  initial begin
    core_clk = 1'b0;
    #0.13;
    forever #0.37035 core_clk = !core_clk;
  end

  always @(posedge core_clk) begin
    if (bist_start) bist_pulses++;
    if (clear_frame_error) clear_pulses++;
  end

  // Shift eight words through the ring, reading what comes out
  task automatic shift_words(input logic [15:0] words_in [8], output logic [15:0] words_out [8]);
    for (int word = 0; word < 8; word++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_din   = words_in[word];
      words_out[word] = ring_dout;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic apply_words();
    @(negedge ring_clk);
    ring_apply = 1'b1;
    @(negedge ring_clk);
    ring_apply = 1'b0;
  endtask

  task automatic expect_word(input string what, input logic [15:0] actual, input logic [15:0] expected);
    if (actual !== expected) begin
      $error("%s: %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  task automatic expect_config(input string what, input logic [4:0] want_capacity,
                               input logic [2:0] want_topk, input logic [63:0] want_active);
    if ((capacity !== want_capacity) || (topk !== want_topk) || (active !== want_active)) begin
      $error("%s: core holds %0d %0d %h, expected %0d %0d %h", what, capacity, topk, active,
             want_capacity, want_topk, want_active);
      errors++;
    end
  endtask

  initial begin
    logic [15:0] written [8];
    logic [15:0] read [8];
    errors       = 0;
    bist_pulses  = 0;
    clear_pulses = 0;
    ring_shift   = 1'b0;
    ring_apply   = 1'b0;
    ring_din     = '0;
    core_status  = 9'h000;
    ring_rst_n   = 1'b0;
    core_rst_n   = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Read the reset values
    $display("ring: reset values");
    written = '{default: 16'h0000};
    shift_words(written, read);
    expect_word("CAPACITY", read[0], 16'd16);
    expect_word("TOPK", read[1], 16'd2);
    for (int word = 2; word < 6; word++) expect_word("ACTIVE", read[word], 16'hFFFF);
    expect_word("CONTROL", read[6], 16'd0);
    expect_word("STATUS", read[7], 16'd0);
    expect_config("reset", 5'd16, 3'd2, '1);

    // Write and apply a configuration
    $display("ring: write and apply");
    written = '{16'd5, 16'd3, 16'h1234, 16'h5678, 16'h9ABC, 16'hDEF0, 16'h0000, 16'hAAAA};
    shift_words(written, read);
    apply_words();
    repeat (30) @(posedge core_clk);
    expect_config("apply", 5'd5, 3'd3, 64'hDEF0_9ABC_5678_1234);

    // Read back what was written, with the status loaded into word 7
    $display("ring: read back");
    core_status = 9'h1A5;
    repeat (6) @(posedge ring_clk);
    shift_words(written, read);
    for (int word = 0; word < 7; word++) expect_word("readback", read[word], written[word]);
    expect_word("STATUS", read[7], 16'h01A5);

    // Start the memory test and clear the frame error, once each
    $display("ring: control actions");
    written = '{16'd17, 16'd0, 16'hFFFF, 16'hFFFF, 16'h0000, 16'h0001, 16'h0003, 16'h0000};
    shift_words(written, read);
    apply_words();
    repeat (40) @(posedge core_clk);
    expect_config("control apply", 5'd17, 3'd0, 64'h0001_0000_FFFF_FFFF);
    if ((bist_pulses != 1) || (clear_pulses != 1)) begin
      $error("control actions: %0d starts and %0d clears, expected one each", bist_pulses, clear_pulses);
      errors++;
    end

    // Apply twice, four ring cycles apart
    $display("ring: applies four ring cycles apart");
    written = '{16'd7, 16'd1, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    shift_words(written, read);
    apply_words();
    repeat (2) @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_din   = 16'd9;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_apply = 1'b1;
    @(negedge ring_clk);
    ring_apply = 1'b0;
    repeat (60) @(posedge core_clk);
    expect_config("second apply", 5'd1, 3'd0, 64'h0000_0000_0000_0000);

    // A ring reset alone keeps the core's configuration
    $display("ring: ring reset alone");
    written = '{16'd12, 16'd4, 16'h00FF, 16'h00FF, 16'h00FF, 16'h00FF, 16'h0000, 16'h0000};
    shift_words(written, read);
    apply_words();
    #1.1;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);
    if (!(((capacity === 5'd12) && (topk === 3'd4) && (active === 64'h00FF_00FF_00FF_00FF))
          || ((capacity === 5'd0) && (topk === 3'd0) && (active === 64'd0)))) begin
      $error("ring reset: core holds a mix, %0d %0d %h", capacity, topk, active);
      errors++;
    end
    repeat (3) @(posedge ring_clk);
    written = '{default: 16'h0000};
    shift_words(written, read);
    expect_word("CAPACITY after ring reset", read[0], 16'd16);
    expect_word("ACTIVE3 after ring reset", read[5], 16'hFFFF);

    // A core reset returns the defaults
    $display("ring: core reset");
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    expect_config("core reset", 5'd16, 3'd2, '1);

    if (errors == 0) begin
      $display("ecr_control_ring_tb PASS");
    end else begin
      $display("ecr_control_ring_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $error("ring: time-out");
    $finish;
  end

endmodule
