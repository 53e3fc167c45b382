// Stream master

module ecr_stream_master #(
  parameter int WIDTH     = 128,
  parameter int BEAT_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Buffers waiting to be sent
  input  logic [1:0]           buffer_pending,
  output logic                 sent,
  output logic                 sent_buffer,

  // Store read
  output logic                 read_valid,
  output logic                 read_buffer,
  output logic [BEAT_BITS-1:0] read_beat,
  input  logic [WIDTH-1:0]     read_data,

  // AXI4-Stream
  output logic                 tvalid,
  input  logic                 tready,
  output logic [WIDTH-1:0]     tdata,
  output logic                 tlast
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = '1;

  logic                 issue;
  logic                 issue_buffer;
  logic [BEAT_BITS-1:0] issue_beat;
  logic                 read_last;
  logic                 capture_valid;
  logic                 capture_last;
  logic                 pop;
  logic [2:0]           reserved;
  logic                 tail_valid;
  logic [WIDTH-1:0]     tail_data;
  logic                 tail_last;

  // Reserve an entry for every read in flight
  // A read cannot stall, because the SRAM's output is valid only in the cycle
  // after it, so a read is issued only when an entry will be free for it.
  assign pop      = tvalid && tready;
  assign reserved = 3'(tvalid) + 3'(tail_valid) + 3'(read_valid) + 3'(capture_valid);
  assign issue    = buffer_pending[issue_buffer]
                 && ((reserved - 3'(pop)) < 3'd2);

  // Issue reads in beat order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_buffer  <= 1'b0;
      issue_beat    <= '0;
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      capture_valid <= read_valid;
      if (issue) begin
        issue_beat <= issue_beat + 1'b1;
        if (issue_beat == LAST_BEAT) begin
          issue_buffer <= !issue_buffer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_buffer <= issue_buffer;
      read_beat   <= issue_beat;
      read_last   <= (issue_beat == LAST_BEAT);
    end
    capture_last <= read_last;
  end

  // Hold two beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tvalid     <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop || !tvalid) begin
      if (tail_valid) begin
        tvalid     <= 1'b1;
        tail_valid <= capture_valid;
      end else begin
        tvalid     <= capture_valid;
      end
    end else if (capture_valid) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast <= 1'b0;
    end else if ((pop || !tvalid) && tail_valid) begin
      tlast <= tail_last;
    end else if ((pop || !tvalid) && capture_valid) begin
      tlast <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if ((pop || !tvalid) && tail_valid) begin
      tdata <= tail_data;
    end else if ((pop || !tvalid) && capture_valid) begin
      tdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && tvalid && (tail_valid || !pop)) begin
      tail_data <= read_data;
      tail_last <= capture_last;
    end
  end

  // Free the buffer after its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_buffer <= 1'b0;
    end else if (sent) begin
      sent_buffer <= !sent_buffer;
    end
  end

  assign sent = pop && tlast;

  // Check the entry count
  entries_reserved : assert property (@(posedge clk) disable iff (!rst_n) reserved <= 3'd2);

endmodule
