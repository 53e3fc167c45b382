// Stream master unit test

`timescale 1ns/1ps

module ecr_stream_master_tb;

  localparam int WIDTH     = 128;
  localparam int BEAT_BITS = 9;
  localparam int BEATS     = 1 << BEAT_BITS;
  localparam int BATCHES   = 6;

  logic                 clk;
  logic                 rst_n;
  logic [1:0]           buffer_pending;
  logic                 sent;
  logic                 sent_buffer;
  logic                 read_valid;
  logic                 read_buffer;
  logic [BEAT_BITS-1:0] read_beat;
  logic [WIDTH-1:0]     read_data;
  logic                 tvalid;
  logic                 tready;
  logic [WIDTH-1:0]     tdata;
  logic                 tlast;

  logic [15:0]          buffer_batch [2];
  int                   errors;
  int                   ready_percent;
  int                   received;
  int                   filled;
  int                   full_speed_cycles;

  ecr_stream_master #(
    .WIDTH     (WIDTH),
    .BEAT_BITS (BEAT_BITS)
  ) dut (.*);

  // Answer reads a cycle later, unknown otherwise
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_data <= {buffer_batch[read_buffer], 16'(read_beat), {(WIDTH-32){1'b1}}};
    end else begin
      read_data <= 'x;
    end
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // Fill buffers in order, freed by the sent pulses
  initial begin
    errors         = 0;
    filled         = 0;
    rst_n          = 1'b0;
    buffer_pending = 2'b00;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    while (filled < BATCHES) begin
      int buffer;
      buffer = filled % 2;
      @(negedge clk);
      if (!buffer_pending[buffer]) begin
        repeat ($urandom_range(0, 40)) @(negedge clk);
        buffer_batch[buffer]   = 16'(filled);
        buffer_pending[buffer] = 1'b1;
        filled++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sent) begin
      buffer_pending[sent_buffer] <= 1'b0;
    end
  end

  // Drive tready at random, fully on for the last batches
  always @(negedge clk) begin
    tready <= ($urandom_range(0, 99) < ready_percent);
  end

  // Check order, tlast and holding under backpressure
  initial begin
    logic [WIDTH-1:0] held_data;
    logic             held;
    int               cycles;
    received          = 0;
    held              = 1'b0;
    cycles            = 0;
    full_speed_cycles = 0;
    ready_percent     = 50;
    @(posedge rst_n);
    fork
      begin
        while (received < BATCHES * BEATS) begin
          @(posedge clk);
          if (received >= (BATCHES - 2) * BEATS) begin
            ready_percent = 100;
            full_speed_cycles++;
          end else if (received >= BEATS) begin
            ready_percent = 20;
          end
          if (held && (!tvalid || (tdata !== held_data))) begin
            $error("beat %0d changed under backpressure", received);
            errors++;
          end
          held      = tvalid && !tready;
          held_data = tdata;
          if (tvalid && tready) begin
            logic [WIDTH-1:0] expected;
            expected = {16'(received / BEATS), 16'(received % BEATS), {(WIDTH-32){1'b1}}};
            if ((tdata !== expected) || (tlast !== ((received % BEATS) == BEATS - 1))) begin
              $error("beat %0d: data %h last %b", received, tdata[WIDTH-1:WIDTH-32], tlast);
              errors++;
            end
            received++;
            if (received % BEATS == 0) $display("stream: batch %0d received", received / BEATS - 1);
          end
        end
      end
      begin
        repeat (BATCHES * BEATS * 8) @(posedge clk);
        $error("stream: time-out after %0d beats", received);
        errors++;
      end
    join_any
    disable fork;
    $display("stream: %0d cycles for %0d beats with tready high", full_speed_cycles, 2 * BEATS);
    if (errors == 0) begin
      $display("ecr_stream_master_tb PASS (%0d beats)", received);
    end else begin
      $display("ecr_stream_master_tb FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
