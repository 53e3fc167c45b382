// Shift clock divider unit test

`timescale 1ns/1ps

module ecr_shift_divider_tb;

  logic       test_clk;
  logic       test_rst_n;
  logic [3:0] shift_clk;
  int         errors;
  int         pulses;

  ecr_shift_divider dut (
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .shift_clk  (shift_clk)
  );

  // Check the phases after one test clock pulse
  task automatic check_pulse(input int pulse_number);
    logic [3:0] expected;
    @(posedge test_clk);
    #0.3;
    expected = (pulse_number >= 3) ? 4'(1 << ((pulse_number - 3) % 4)) : 4'd0;
    if (shift_clk !== expected) begin
      $error("pulse %0d: phases %b, expected %b", pulse_number, shift_clk, expected);
      errors++;
    end
    @(negedge test_clk);
    #0.3;
    if (shift_clk !== 4'd0) begin
      $error("pulse %0d: a phase is high while the test clock is low", pulse_number);
      errors++;
    end
  endtask

  // Hold reset and check that nothing passes
  task automatic hold_reset(input int cycles);
    #0.7;
    test_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge test_clk);
      #0.3;
      if (shift_clk !== 4'd0) begin
        $error("a phase passed a pulse in reset");
        errors++;
      end
    end
    @(negedge test_clk);
    #0.2;
    test_rst_n = 1'b1;
  endtask

  initial begin
    test_clk = 1'b0;
    forever #1.25 test_clk = !test_clk;
  end

  initial begin
    errors     = 0;
    test_rst_n = 1'b0;
    pulses     = 0;

    // Release and count the first pulses
    $display("divider: first release");
    hold_reset(4);
    for (int pulse_number = 1; pulse_number <= 40; pulse_number++) begin
      check_pulse(pulse_number);
    end

    // Reset in mid-run, then release again
    $display("divider: reset in mid-run");
    @(posedge test_clk);
    hold_reset(5);
    for (int pulse_number = 1; pulse_number <= 23; pulse_number++) begin
      check_pulse(pulse_number);
    end

    // Count pulses per phase over a long run
    $display("divider: count pulses over 400 test clock cycles");
    fork
      begin
        repeat (400) @(posedge test_clk);
      end
      begin
        forever begin
          @(posedge shift_clk[2]);
          pulses++;
        end
      end
    join_any
    disable fork;
    if (pulses != 100) begin
      $error("phase 2 passed %0d pulses in 400, expected 100", pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("ecr_shift_divider_tb PASS");
    end else begin
      $display("ecr_shift_divider_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
