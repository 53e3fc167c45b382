// Block memory test
`timescale 1ns / 10ps

module ecr_router_bist_tb;

  localparam realtime CORE_HIGH = 0.370;
  localparam realtime CORE_LOW = 0.371;
  localparam realtime RING_PERIOD = 5.0;
  localparam int SRAMS = 42;
  localparam int POLL_LIMIT = 200;
  localparam logic [15:0] RESET_WORDS [8] = '{16'h0010, 16'h0002, 16'hFFFF, 16'hFFFF,
                                              16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000};
  localparam logic [15:0] BIST_START = 16'h0001;
  localparam logic [15:0] PASSED = 16'h0001;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         test_clk = 1'b0;
  logic         test_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [511:0] ing_data = '0;
  logic         ing_last = 1'b0;
  logic         cw_tvalid;
  logic         cw_tready = 1'b1;
  logic [127:0] cw_tdata;
  logic         cw_tlast;
  logic         gl_tvalid;
  logic         gl_tready = 1'b1;
  logic [255:0] gl_tdata;
  logic         gl_tlast;
  logic [520:0] act_in = '0;
  logic [520:0] act_out;
  logic         ring_shift = 1'b0;
  logic         ring_apply = 1'b0;
  logic [15:0]  ring_din = '0;
  logic [15:0]  ring_dout;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  ecr_router dut (.*);

  // Watch every SRAM model wherever it is placed
  bind fakeram_256x128 sram_access_monitor #(.ADDRESS_BITS(8)) u_access_monitor (
    .clk(clk), .chip_enable(ce_in), .write_enable(we_in), .address(addr_in), .fault(fault));
  bind fakeram_256x64 sram_access_monitor #(.ADDRESS_BITS(8)) u_access_monitor (
    .clk(clk), .chip_enable(ce_in), .write_enable(we_in), .address(addr_in), .fault(fault));
  bind fakeram7_256x32 sram_access_monitor #(.ADDRESS_BITS(8)) u_access_monitor (
    .clk(clk), .chip_enable(ce_in), .write_enable(we_in), .address(addr_in), .fault(fault));
  bind fakeram7_64x256 sram_access_monitor #(.ADDRESS_BITS(6)) u_access_monitor (
    .clk(clk), .chip_enable(ce_in), .write_enable(we_in), .address(addr_in), .fault(fault));

  bit core_running = 1'b0;
  bit ring_running = 1'b0;
  longint cycle = 0;
  int errors = 0;
  logic [15:0] ring_words [8];

  always begin
    wait (core_running);
    #(CORE_LOW) core_clk = 1'b1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  always begin
    wait (ring_running);
    #(RING_PERIOD / 2.0) ring_clk = 1'b1;
    #(RING_PERIOD / 2.0) ring_clk = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    sram_access_pkg::core_cycle <= cycle + 1;
  end

  // Note every core edge with ing_ready high while the test is watched
  longint ready_cycles [$];

  always @(posedge core_clk) begin
    if (sram_access_pkg::counting && ing_ready !== 1'b0)
      ready_cycles.push_back(cycle);
  end

  function automatic void fail(string message);
    errors++;
    $display("  FAIL %s", message);
  endfunction

  // Shift all eight words out, word 0 first, and the given words in
  task automatic ring_shift_words(input logic [15:0] words_in [8], output logic [15:0] words_out [8]);
    @(negedge ring_clk);
    words_out[0] = ring_dout;
    ring_shift = 1'b1;
    ring_din = words_in[0];
    for (int i = 1; i < 8; i++) begin
      @(negedge ring_clk);
      words_out[i] = ring_dout;
      ring_din = words_in[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  // Read STATUS, putting words 0 to 6 back as they were
  task automatic read_status(string context_text, output logic [15:0] status);
    logic [15:0] words_out [8];
    ring_shift_words(ring_words, words_out);
    status = words_out[7];
    for (int i = 0; i < 7; i++) begin
      if (words_out[i] !== ring_words[i])
        fail($sformatf("%s: ring word %0d read %04h, expected %04h", context_text, i, words_out[i], ring_words[i]));
    end
  endtask

  task automatic ring_apply_now();
    @(negedge ring_clk);
    ring_apply = 1'b1;
    @(negedge ring_clk);
    ring_apply = 1'b0;
  endtask

  function automatic string describe_status(logic [15:0] status);
    string text;
    text = $sformatf("%04h (done %b, fail %b, busy %b, frame error %b, partitions failing %b, top failing %b)",
                     status, status[0], status[1], status[2], status[3], status[7:4], status[8]);
    return text;
  endfunction

  // Power up with both clocks running through the resets
  task automatic start_up();
    logic [15:0] status;
    $display("start-up: resets low, clocks on");
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    core_running = 1'b1;
    #1.234;
    ring_running = 1'b1;
    repeat (16) @(posedge core_clk);
    repeat (6) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    for (int i = 0; i < 8; i++)
      ring_words[i] = RESET_WORDS[i];
    read_status("after reset", status);
    if (status !== 16'h0000)
      fail($sformatf("STATUS after reset %s, expected 0000", describe_status(status)));
    $display("start-up: ring words at their reset values, STATUS %04h", status);
  endtask

  // Start the test and poll STATUS until BIST_DONE
  task automatic run_memory_test(output logic [15:0] result, output longint apply_cycle, output longint done_cycle);
    logic [15:0] words_out [8];
    logic [15:0] status;
    bit busy_seen;
    ring_words[6] = BIST_START;
    ring_shift_words(ring_words, words_out);
    sram_access_pkg::counting = 1'b1;
    ring_apply_now();
    apply_cycle = cycle;
    $display("cycle %0d: apply with BIST_START", apply_cycle);
    busy_seen = 1'b0;
    done_cycle = -1;
    for (int poll = 0; poll < POLL_LIMIT && done_cycle < 0; poll++) begin
      repeat (4) @(posedge ring_clk);
      read_status("polling", status);
      if (status[2] === 1'b1)
        busy_seen = 1'b1;
      if (status[0] === 1'b1) begin
        done_cycle = cycle;
        $display("cycle %0d: BIST_DONE read after %0d polls, STATUS %04h", cycle, poll + 1, status);
      end else if ($isunknown(status)) begin
        fail($sformatf("STATUS %04h while polling", status));
        break;
      end
    end
    if (done_cycle < 0)
      fail($sformatf("BIST_DONE not read within %0d polls", POLL_LIMIT));
    if (!busy_seen)
      fail("BIST_BUSY never read while the test ran");

    // Read the whole word again once every bit has crossed
    repeat (8) @(posedge ring_clk);
    read_status("result", result);
    sram_access_pkg::counting = 1'b0;
    $display("cycle %0d: STATUS %s", cycle, describe_status(result));
    if (result !== PASSED)
      fail($sformatf("STATUS %04h at the end of the memory test, expected %04h", result, PASSED));
    if (ing_ready !== 1'b1)
      fail($sformatf("ing_ready %b after the memory test, expected 1", ing_ready));
  endtask

  // Check that the test wrote and read every word of all 42 SRAMs
  task automatic check_accesses();
    int partition_count [5];
    longint first;
    longint last;
    first = -1;
    last = -1;
    foreach (sram_access_pkg::records[path]) begin
      sram_access_pkg::sram_record record;
      string place;
      int unit;
      record = sram_access_pkg::records[path];
      unit = 4;
      for (int n = 0; n < 4; n++) begin
        place = $sformatf("u_part%0d.", n);
        for (int i = 0; i + place.len() <= path.len(); i++) begin
          if (path.substr(i, i + place.len() - 1) == place)
            unit = n;
        end
      end
      partition_count[unit]++;
      $display("sram %s: depth %0d, %0d writes, %0d reads, %0d of %0d words written, %0d read, %0d unknown%s",
               path, record.depth, record.writes, record.reads, record.words_written(), record.depth,
               record.words_read(), record.unknown, record.faulty ? ", fault injected" : "");
      if (record.words_written() != record.depth || record.words_read() != record.depth)
        fail($sformatf("%s: %0d of %0d words written and %0d read by the memory test",
                       path, record.words_written(), record.depth, record.words_read()));
      if (record.unknown != 0)
        fail($sformatf("%s: %0d enabled edges with an unknown enable, write enable or address", path, record.unknown));
      if (record.faulty)
        fail($sformatf("%s: fault injected", path));
      if (record.first_access >= 0 && (first < 0 || record.first_access < first))
        first = record.first_access;
      if (record.last_access > last)
        last = record.last_access;
    end
    $display("srams: %0d in u_part0, %0d in u_part1, %0d in u_part2, %0d in u_part3, %0d in the top",
             partition_count[0], partition_count[1], partition_count[2], partition_count[3], partition_count[4]);
    if (sram_access_pkg::records.num() != SRAMS)
      fail($sformatf("%0d SRAM models found, expected %0d", sram_access_pkg::records.num(), SRAMS));
    for (int unit = 0; unit < 5; unit++) begin
      if (partition_count[unit] != ((unit < 4) ? 8 : 10))
        fail($sformatf("%0d SRAMs in %s", partition_count[unit], (unit < 4) ? $sformatf("u_part%0d", unit) : "the top"));
    end
    if (first < 0)
      return;
    $display("srams accessed from core cycle %0d to %0d, %0d cycles", first, last, last - first + 1);

    // Check that no batch could start while the SRAMs were under test
    foreach (ready_cycles[i]) begin
      if (ready_cycles[i] >= first && ready_cycles[i] <= last) begin
        fail($sformatf("ing_ready high at core cycle %0d, inside the memory test", ready_cycles[i]));
        break;
      end
    end
  endtask

  initial begin
    logic [15:0] result;
    longint apply_cycle;
    longint done_cycle;
    start_up();
    run_memory_test(result, apply_cycle, done_cycle);
    if (done_cycle >= 0)
      $display("memory test: BIST_DONE read %0d core cycles after the apply", done_cycle - apply_cycle);
    check_accesses();
    if (errors == 0)
      $display("ecr_router_bist_tb: PASS");
    else
      $display("ecr_router_bist_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000.0;
    $display("ecr_router_bist_tb: FAIL (time-out at %0t)", $realtime);
    $finish;
  end

endmodule
