// Expert-choice router testbench

`timescale 1ns/1ps

module ecr_router_tb;
  import ecr_model_pkg::*;

  localparam int MAX_BATCHES = 40;
  localparam int BATCH_BEATS = 1024;
  localparam int BATCH_CYCLES_LIMIT = 1100;
  localparam int MAX_ERRORS = 12;

  // Core cycles after an apply during which a starting batch may see either configuration
  localparam int APPLY_WINDOW = 100;

  // Core cycles from the apply of a memory test on an idle block until ing_ready is high again.
  // March C- on 256 words takes 2,560 of them, and the rest leaves room for the crossing and the status steps.
  localparam int BIST_READY_LIMIT = 2600;

  localparam logic [15:0] RESET_WORDS [8] = '{16'h0010, 16'h0002, 16'hFFFF, 16'hFFFF,
                                              16'hFFFF, 16'hFFFF, 16'h0000, 16'h0000};

  // Stimulus kinds
  localparam int SOFTMAX = 0;
  localparam int UNIFORM = 1;
  localparam int FEW_VALUES = 2;
  localparam int SPECIALS = 3;
  localparam int SPARSE = 4;
  localparam int ALL_ZERO = 5;
  localparam int ALL_EQUAL = 6;
  localparam int THRESHOLD_TIES = 7;
  localparam int PARTITION_HEAVY = 8;
  localparam int CROWDED = 9;
  localparam int EXPONENT_SWEEP = 10;
  localparam int KIND_COUNT = 11;

  // Clocks and ports
  real core_period = 0.7407;
  real core_high = 0.370;
  real core_low = 0.371;
  real ring_period = 5.0;
  real test_period = 2.5;
  bit core_clock_on = 0;
  bit ring_clock_on = 0;
  bit test_clock_on = 0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_rst_n = 1'b1;
  logic ing_valid = 1'b0;
  wire ing_ready;
  logic [511:0] ing_data = '0;
  logic ing_last = 1'b0;
  wire cw_tvalid;
  logic cw_tready = 1'b0;
  wire [127:0] cw_tdata;
  wire cw_tlast;
  wire gl_tvalid;
  logic gl_tready = 1'b0;
  wire [255:0] gl_tdata;
  wire gl_tlast;
  logic [520:0] act_in = '0;
  wire [520:0] act_out;
  logic ring_shift = 1'b0;
  logic ring_apply = 1'b0;
  logic [15:0] ring_din = '0;
  wire [15:0] ring_dout;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  // The ring domain runs on the core clock in test mode
  wire ring_side_clk = test_mode ? core_clk : ring_clk;

  // Each clock starts low and ends low when stopped
  always begin
    wait (core_clock_on);
    #(core_low);
    core_clk = 1'b1;
    #(core_high);
    core_clk = 1'b0;
  end

  always begin
    wait (ring_clock_on);
    #(ring_period / 2.0);
    ring_clk = 1'b1;
    #(ring_period / 2.0);
    ring_clk = 1'b0;
  end

  always begin
    wait (test_clock_on);
    #(test_period / 2.0);
    test_clk = 1'b1;
    #(test_period / 2.0);
    test_clk = 1'b0;
  end

  ecr_router dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_clk   (test_clk),
    .test_rst_n (test_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_last   (ing_last),
    .cw_tvalid  (cw_tvalid),
    .cw_tready  (cw_tready),
    .cw_tdata   (cw_tdata),
    .cw_tlast   (cw_tlast),
    .gl_tvalid  (gl_tvalid),
    .gl_tready  (gl_tready),
    .gl_tdata   (gl_tdata),
    .gl_tlast   (gl_tlast),
    .act_in     (act_in),
    .act_out    (act_out),
    .ring_shift (ring_shift),
    .ring_apply (ring_apply),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test_name = "";
  int seed = 1;
  int error_count = 0;
  string first_error = "";
  string phase = "start-up";
  longint cycle = 0;
  real watchdog_ns = 100000.0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns, core cycle %0d (%s): %s", $realtime, cycle, phase, text);
    if (error_count == MAX_ERRORS) begin
      $display("stopping after %0d errors", MAX_ERRORS);
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%s: no errors at %0.3f ns, core cycle %0d", test_name, $realtime, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.3f ns in %s (%0d errors before)", $realtime, phase, error_count);
        $finish;
      end
    end
  end

  // Stimulus and expected results
  batch_scores_t stimulus [MAX_BATCHES];
  int frame_error_beat [MAX_BATCHES];
  int batch_count = 0;
  int send_queue [$];

  cw_batch_t expected_cw [MAX_BATCHES][2];
  gl_batch_t expected_gl [MAX_BATCHES][2];
  int alternatives [MAX_BATCHES];
  bit alive [MAX_BATCHES][2];
  ecr_config_t batch_config [MAX_BATCHES][2];
  bit cw_finished [MAX_BATCHES];
  bit gl_finished [MAX_BATCHES];
  longint accept_cycles [$];

  batch_scores_t model_scores;
  cw_batch_t model_cw;
  gl_batch_t model_gl;

  int cw_pending [$];
  int gl_pending [$];
  int cw_index = 0;
  int gl_index = 0;
  int beat_index = 0;
  int batches_received = 0;
  int batches_done = 0;

  // Configuration held by the core, as far as the bench can know it
  ecr_config_t config_now = RESET_CONFIG;
  ecr_config_t config_before = RESET_CONFIG;
  longint config_window_end = -1;
  bit config_uncertain = 0;
  logic [15:0] ring_words [8] = RESET_WORDS;

  // Traffic policy
  int bubble_percent = 0;
  int cw_ready_percent = 100;
  int gl_ready_percent = 100;
  bit act_random = 1;
  bit ingress_stop = 0;

  // Memory test tracking
  bit bist_watch = 0;
  longint bist_resume_cycle = -1;

  // Monitor state
  bit ing_taken = 0;
  bit cw_waiting = 0;
  bit gl_waiting = 0;
  logic [128:0] cw_held = '0;
  logic [256:0] gl_held = '0;
  int release_edges = -1;
  bit reset_seen_low = 0;
  logic [520:0] act_history [7];
  int act_samples = 0;
  longint boundary_wait_start = -1;

  function automatic string describe_combine(logic [128:0] beat);
    string text;
    text = $sformatf("last %0b token %0d residual %0b", beat[128], beat[101:93], beat[92]);
    for (int j = 0; j < MAX_SLOTS; j++)
      text = {text, $sformatf(" [v%0b e%0d w%04h]", beat[88+j], beat[64+6*j +: 6], beat[16*j +: 16])};
    if (beat[127:102] != 0)
      text = {text, $sformatf(" upper %07h", beat[127:102])};
    return text;
  endfunction

  function automatic string describe_list(logic [256:0] beat);
    string text;
    text = $sformatf("last %0b", beat[256]);
    for (int i = 0; i < 16; i++)
      if (beat[16*i +: 16] != 0)
        text = {text, $sformatf(" %0d:%0d%s", beat[16*i +: 9], beat[16*i+13 +: 2], beat[16*i+15] ? "" : "(invalid)")};
    return text;
  endfunction

  function automatic string describe_config(ecr_config_t cfg);
    return $sformatf("capacity %0d k %0d active %016h", cfg.capacity, cfg.topk, cfg.active);
  endfunction

  // Compute the expected results at the first beat
  function automatic void accept_first_beat(int id);
    int count;
    accept_cycles.push_back(cycle);

    if (bist_watch) begin
      if (cw_pending.size() != 0 || gl_pending.size() != 0)
        report_error($sformatf("batch %0d accepted during the memory test before earlier batches left (%0d combine and %0d gather batches pending)",
                               id, cw_pending.size(), gl_pending.size()));
      bist_resume_cycle = cycle;
      bist_watch = 0;
    end

    batch_config[id][0] = config_now;
    count = 1;
    if ((config_uncertain || cycle <= config_window_end) && config_before != config_now) begin
      batch_config[id][1] = config_before;
      count = 2;
    end
    alternatives[id] = count;
    model_scores = stimulus[id];
    for (int a = 0; a < count; a++) begin
      run_batch(model_scores, batch_config[id][a], model_cw, model_gl);
      expected_cw[id][a] = model_cw;
      expected_gl[id][a] = model_gl;
      alive[id][a] = 1;
    end
    cw_finished[id] = 0;
    gl_finished[id] = 0;
    cw_pending.push_back(id);
    gl_pending.push_back(id);
    if (count == 1)
      $display("cycle %0d: batch %0d accepted, %s", cycle, id, describe_config(config_now));
    else
      $display("cycle %0d: batch %0d accepted, either %s or %s", cycle, id,
               describe_config(config_now), describe_config(config_before));
  endfunction

  function automatic void finish_batch_stream(int id, bit gather);
    if (gather)
      gl_finished[id] = 1;
    else
      cw_finished[id] = 1;
    if (cw_finished[id] && gl_finished[id]) begin
      batches_done++;
      if (alternatives[id] == 2)
        $display("cycle %0d: batch %0d checked, it used %s", cycle, id,
                 describe_config(alive[id][0] ? batch_config[id][0] : batch_config[id][1]));
      else
        $display("cycle %0d: batch %0d checked on both streams", cycle, id);
    end
  endfunction

  function automatic void take_combine_beat(logic [128:0] beat);
    int id;
    bit matched [2];
    bit any;
    logic [128:0] expected;
    if (cw_pending.size() == 0) begin
      report_error($sformatf("combine beat with no batch outstanding: %s", describe_combine(beat)));
      return;
    end
    id = cw_pending[0];
    any = 0;
    for (int a = 0; a < alternatives[id]; a++) begin
      expected = {cw_index == TOKENS - 1, expected_cw[id][a][cw_index]};
      matched[a] = alive[id][a] && (beat === expected);
      any |= matched[a];
    end
    if (!any) begin
      int a;
      a = alive[id][0] ? 0 : 1;
      expected = {cw_index == TOKENS - 1, expected_cw[id][a][cw_index]};
      report_error($sformatf("batch %0d combine beat %0d: expected %s, seen %s", id, cw_index,
                             describe_combine(expected), describe_combine(beat)));
    end else begin
      for (int a = 0; a < alternatives[id]; a++)
        alive[id][a] = matched[a];
    end
    cw_index++;
    if (cw_index == TOKENS) begin
      cw_index = 0;
      void'(cw_pending.pop_front());
      finish_batch_stream(id, 0);
    end
  endfunction

  function automatic void take_gather_beat(logic [256:0] beat);
    int id;
    bit matched [2];
    bit any;
    logic [256:0] expected;
    if (gl_pending.size() == 0) begin
      report_error($sformatf("gather beat with no batch outstanding: %s", describe_list(beat)));
      return;
    end
    id = gl_pending[0];
    any = 0;
    for (int a = 0; a < alternatives[id]; a++) begin
      expected = {gl_index == EXPERTS - 1, expected_gl[id][a][gl_index]};
      matched[a] = alive[id][a] && (beat === expected);
      any |= matched[a];
    end
    if (!any) begin
      int a;
      a = alive[id][0] ? 0 : 1;
      expected = {gl_index == EXPERTS - 1, expected_gl[id][a][gl_index]};
      report_error($sformatf("batch %0d gather beat %0d (expert %0d): expected %s, seen %s", id, gl_index, gl_index,
                             describe_list(expected), describe_list(beat)));
    end else begin
      for (int a = 0; a < alternatives[id]; a++)
        alive[id][a] = matched[a];
    end
    gl_index++;
    if (gl_index == EXPERTS) begin
      gl_index = 0;
      void'(gl_pending.pop_front());
      finish_batch_stream(id, 1);
    end
  endfunction

  function automatic void flush_expected();
    if (cw_pending.size() != 0 || gl_pending.size() != 0 || beat_index != 0)
      $display("cycle %0d: core reset drops %0d combine and %0d gather batches and %0d received beats",
               cycle, cw_pending.size(), gl_pending.size(), beat_index);
    cw_pending.delete();
    gl_pending.delete();
    cw_index = 0;
    gl_index = 0;
    beat_index = 0;
    cw_waiting = 0;
    gl_waiting = 0;
  endfunction

  // Core-side monitor
  always @(posedge core_clk) begin
    cycle++;

    // Check the activation bus delay
    for (int i = 6; i > 0; i--)
      act_history[i] = act_history[i-1];
    act_history[0] = act_in;
    act_samples++;
    if (act_samples > 6 && act_out !== act_history[6])
      report_error($sformatf("act_out is not act_in of 6 cycles before (%0d bits differ)",
                             $countones(act_out ^ act_history[6])));

    if (!core_rst_n) begin
      if (ing_ready !== 1'b0 || cw_tvalid !== 1'b0 || gl_tvalid !== 1'b0)
        report_error($sformatf("handshake output high in core reset: ing_ready %b cw_tvalid %b gl_tvalid %b",
                               ing_ready, cw_tvalid, gl_tvalid));
      flush_expected();
      reset_seen_low = 1;
      release_edges = 0;
      ing_taken = 0;
    end else if (reset_seen_low) begin
      if ($isunknown(ing_ready) || $isunknown(cw_tvalid) || $isunknown(gl_tvalid))
        report_error($sformatf("handshake output unknown: ing_ready %b cw_tvalid %b gl_tvalid %b",
                               ing_ready, cw_tvalid, gl_tvalid));

      // Check ready after the core reset
      if (release_edges >= 0) begin
        release_edges++;
        if (ing_ready === 1'b1) begin
          release_edges = -1;
        end else if (release_edges > 9) begin
          report_error("ing_ready not high within 8 cycles of the core reset release");
          release_edges = -1;
        end
      end

      // Count ingress beats
      ing_taken = 0;
      if (beat_index != 0 && ing_ready !== 1'b1)
        report_error($sformatf("ing_ready low inside batch %0d at beat %0d", send_queue[0], beat_index));
      if (beat_index == 0 && ing_valid && ing_ready !== 1'b1 && boundary_wait_start < 0)
        boundary_wait_start = cycle;
      if (ing_valid === 1'b1 && ing_ready === 1'b1) begin
        ing_taken = 1;
        if (beat_index == 0) begin
          if (boundary_wait_start >= 0)
            $display("cycle %0d: ingress paused %0d cycles at the boundary after %0d whole batches",
                     cycle, cycle - boundary_wait_start, batches_received);
          boundary_wait_start = -1;
          accept_first_beat(send_queue[0]);
        end
        beat_index++;
        if (beat_index == BATCH_BEATS) begin
          beat_index = 0;
          void'(send_queue.pop_front());
          batches_received++;
        end
      end

      // Check the combine-weight stream
      if (cw_waiting && (cw_tvalid !== 1'b1 || {cw_tlast, cw_tdata} !== cw_held))
        report_error($sformatf("combine beat changed before it was taken: held %s, now valid %b %s",
                               describe_combine(cw_held), cw_tvalid, describe_combine({cw_tlast, cw_tdata})));
      cw_waiting = 0;
      if (cw_tvalid === 1'b1 && cw_tready === 1'b1)
        take_combine_beat({cw_tlast, cw_tdata});
      else if (cw_tvalid === 1'b1) begin
        cw_waiting = 1;
        cw_held = {cw_tlast, cw_tdata};
      end

      // Check the gather-list stream
      if (gl_waiting && (gl_tvalid !== 1'b1 || {gl_tlast, gl_tdata} !== gl_held))
        report_error($sformatf("gather beat changed before it was taken: held %s, now valid %b %s",
                               describe_list(gl_held), gl_tvalid, describe_list({gl_tlast, gl_tdata})));
      gl_waiting = 0;
      if (gl_tvalid === 1'b1 && gl_tready === 1'b1)
        take_gather_beat({gl_tlast, gl_tdata});
      else if (gl_tvalid === 1'b1) begin
        gl_waiting = 1;
        gl_held = {gl_tlast, gl_tdata};
      end
    end
  end

  // Check that handshakes fall with the reset
  always @(negedge core_rst_n) begin
    #0.001;
    if (ing_ready !== 1'b0 || cw_tvalid !== 1'b0 || gl_tvalid !== 1'b0)
      report_error($sformatf("handshake output still high 1 ps after core reset fell: ing_ready %b cw_tvalid %b gl_tvalid %b",
                             ing_ready, cw_tvalid, gl_tvalid));
  end

  // Shift-mode monitor
  // Every register of the top shifts on phase 0, so an output other than
  // scan_out may change only on a phase 0 pulse.
  bit shift_watch = 0;
  int test_pulse = 0;
  int phase0_moves = 0;
  wire [925:0] registered_outputs = {ing_ready, cw_tvalid, cw_tlast, cw_tdata, gl_tvalid, gl_tlast, gl_tdata,
                                     ring_dout, act_out};
  logic [925:0] outputs_seen;
  logic [39:0] scan_out_seen;

  function automatic string changed_outputs(logic [925:0] earlier, logic [925:0] later);
    string names;
    logic [925:0] moved;
    moved = earlier ^ later;
    names = "";
    if (moved[925:923] !== 3'b000)
      names = {names, " ing_ready/cw_tvalid/cw_tlast"};
    if (moved[922:795] !== '0)
      names = {names, " cw_tdata"};
    if (moved[794:793] !== 2'b00)
      names = {names, " gl_tvalid/gl_tlast"};
    if (moved[792:537] !== '0)
      names = {names, " gl_tdata"};
    if (moved[536:521] !== '0)
      names = {names, " ring_dout"};
    if (moved[520:0] !== '0)
      names = {names, " act_out"};
    return names;
  endfunction

  function automatic string pulse_name(int pulse_phase);
    if (pulse_phase < 0)
      return "passed by no phase";
    return $sformatf("a phase %0d pulse", pulse_phase);
  endfunction

  always @(posedge test_clk) begin
    int pulse_phase;
    if (test_rst_n)
      test_pulse++;
    else
      test_pulse = 0;
    pulse_phase = (test_rst_n && test_pulse >= 3) ? (test_pulse - 3) % 4 : -1;

    // Look a quarter period after the edge, once the phase clocks have acted
    #(test_period / 4.0);
    if (shift_watch) begin
      if (registered_outputs !== outputs_seen && pulse_phase == 0)
        phase0_moves++;
      if (registered_outputs !== outputs_seen && pulse_phase != 0)
        report_error($sformatf("in shift mode%s changed on test pulse %0d after the test reset, which is %s",
                               changed_outputs(outputs_seen, registered_outputs), test_pulse, pulse_name(pulse_phase)));
      for (int c = 0; c < 40; c++) begin
        int chain_phase;
        chain_phase = (c < 32) ? c / 8 : 0;
        if (scan_out[c] !== scan_out_seen[c] && pulse_phase != chain_phase) begin
          report_error($sformatf("scan_out[%0d] of phase %0d changed on test pulse %0d after the test reset, which is %s",
                                 c, chain_phase, test_pulse, pulse_name(pulse_phase)));
          break;
        end
      end
    end
    outputs_seen = registered_outputs;
    scan_out_seen = scan_out;
  end

  // Drive inputs on the falling edge
  always @(negedge core_clk) begin
    logic [543:0] wide;

    if (!(ing_valid && !ing_taken)) begin
      ing_valid = (send_queue.size() > 0) && !(ingress_stop && beat_index == 0) && ($urandom_range(99) >= bubble_percent);
    end
    ing_taken = 0;
    if (ing_valid) begin
      int id;
      int token;
      int half;
      id = send_queue[0];
      token = beat_index / 2;
      half = beat_index % 2;
      for (int j = 0; j < 32; j++)
        ing_data[16*j +: 16] = stimulus[id][token][32*half + j];
      if (frame_error_beat[id] >= 0)
        ing_last = (beat_index == frame_error_beat[id]);
      else
        ing_last = (beat_index == BATCH_BEATS - 1);
    end

    cw_tready = ($urandom_range(99) < cw_ready_percent);
    gl_tready = ($urandom_range(99) < gl_ready_percent);

    if (act_random) begin
      for (int w = 0; w < 17; w++)
        wide[32*w +: 32] = $urandom();
      act_in = wide[520:0];
    end
  end

  // Waiting helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_side_clk);
  endtask

  task automatic wait_beat(int batch, int beat);
    wait (batches_received > batch || (batches_received == batch && beat_index >= beat));
  endtask

  task automatic wait_done(int count, int limit);
    longint start;
    start = cycle;
    while (batches_done < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        report_error($sformatf("%0d batches checked of %0d after %0d cycles", batches_done, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_drain(int limit);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || beat_index != 0 || cw_pending.size() != 0 || gl_pending.size() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        report_error($sformatf("no drain after %0d cycles: %0d batches to send, beat %0d, combine batch %0d beat %0d pending, gather batch %0d beat %0d pending",
                               limit, send_queue.size(), beat_index,
                               cw_pending.size() ? cw_pending[0] : -1, cw_index,
                               gl_pending.size() ? gl_pending[0] : -1, gl_index));
        return;
      end
    end
    $display("cycle %0d: all batches drained (%0d checked)", cycle, batches_done);
  endtask

  // Finish the batch in progress and offer no more
  task automatic stop_ingress();
    ingress_stop = 1;
    @(negedge core_clk);
    wait (beat_index == 0 && !ing_valid);
    send_queue.delete();
    ingress_stop = 0;
  endtask

  // Control ring
  event apply_edge;
  bit shift_with_apply = 0;

  task automatic ring_shift_words(input logic [15:0] words_in [], output logic [15:0] words_out [], output logic [15:0] after_last, output bit aborted);
    int count;
    count = words_in.size();
    words_out = new[count];
    aborted = 0;
    @(negedge ring_side_clk);
    words_out[0] = ring_dout;
    ring_shift = 1'b1;
    ring_apply = shift_with_apply;
    ring_din = words_in[0];
    for (int i = 1; i <= count; i++) begin
      @(negedge ring_side_clk);
      if (!ring_rst_n) begin
        ring_shift = 1'b0;
        ring_apply = 1'b0;
        aborted = 1;
        return;
      end
      if (i < count) begin
        words_out[i] = ring_dout;
        ring_din = words_in[i];
      end else begin
        after_last = ring_dout;
        ring_shift = 1'b0;
        ring_apply = 1'b0;
      end
    end
  endtask

  // Read every word, shifting the same values back in
  task automatic ring_read(input string context_text, output logic [15:0] status);
    logic [15:0] words_in [];
    logic [15:0] words_out [];
    logic [15:0] after_last;
    bit aborted;
    bit lagging;
    words_in = new[8];
    for (int i = 0; i < 8; i++)
      words_in[i] = ring_words[i];
    ring_shift_words(words_in, words_out, after_last, aborted);
    status = words_out[7];
    if (aborted)
      return;
    lagging = 1;
    for (int i = 0; i < 7; i++) begin
      if (i > 0 && words_out[i] !== ring_words[i-1])
        lagging = 0;
    end
    for (int i = 0; i < 7; i++) begin
      if (words_out[i] !== ring_words[i]) begin
        report_error($sformatf("%s: ring word %0d read %04h, expected %04h%s", context_text, i, words_out[i], ring_words[i],
                               lagging ? " (ring_dout lags word 0 by one edge)" : ""));
        break;
      end
    end
  endtask

  task automatic ring_apply_now();
    logic [15:0] control;
    ecr_config_t applied;
    applied.capacity = ring_words[0][4:0];
    applied.topk = ring_words[1][2:0];
    applied.active = {ring_words[5], ring_words[4], ring_words[3], ring_words[2]};
    control = ring_words[6];
    @(negedge ring_side_clk);
    ring_apply = 1'b1;
    @(posedge ring_side_clk);
    config_before = config_now;
    config_now = applied;
    config_window_end = cycle + APPLY_WINDOW;
    config_uncertain = 0;
    if (control[0])
      bist_watch = 1;
    $display("cycle %0d: apply %s control %04h", cycle, describe_config(applied), control);
    -> apply_edge;
    @(negedge ring_side_clk);
    ring_apply = 1'b0;
  endtask

  // Write words 0 to 6, checking the old contents on the way out
  task automatic ring_write(ecr_config_t cfg, logic [15:0] control, bit noise);
    logic [15:0] words_in [];
    logic [15:0] words_out [];
    logic [15:0] after_last;
    bit aborted;
    words_in = new[8];
    words_in[0] = {noise ? 11'($urandom()) : 11'd0, cfg.capacity};
    words_in[1] = {noise ? 13'($urandom()) : 13'd0, cfg.topk};
    words_in[2] = cfg.active[15:0];
    words_in[3] = cfg.active[31:16];
    words_in[4] = cfg.active[47:32];
    words_in[5] = cfg.active[63:48];
    words_in[6] = control;
    words_in[7] = 16'($urandom());
    ring_shift_words(words_in, words_out, after_last, aborted);
    if (aborted)
      return;
    for (int i = 0; i < 7; i++) begin
      if (words_out[i] !== ring_words[i]) begin
        report_error($sformatf("ring word %0d read %04h while writing, expected %04h", i, words_out[i], ring_words[i]));
        break;
      end
    end
    for (int i = 0; i < 8; i++)
      ring_words[i] = words_in[i];
  endtask

  task automatic configure(ecr_config_t cfg, logic [15:0] control = 16'h0000, bit noise = 0);
    ring_write(cfg, control, noise);
    ring_apply_now();
    wait_ring(5);
  endtask

  task automatic check_status(string context_text, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] status;
    ring_read(context_text, status);
    if ((status & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS %04h, expected %04h under mask %04h", context_text, status, expected, mask));
    else
      $display("cycle %0d: %s: STATUS %04h as expected", cycle, context_text, status);
  endtask

  // Resets
  task automatic note_core_reset();
    if (cycle <= config_window_end) begin
      config_before = RESET_CONFIG;
      config_uncertain = 1;
    end else begin
      config_now = RESET_CONFIG;
      config_before = RESET_CONFIG;
      config_uncertain = 0;
    end
  endtask

  task automatic note_ring_reset();
    if (cycle <= config_window_end)
      config_uncertain = 1;
  endtask

  // Hold reset low for the minimum plus a fraction of a cycle
  task automatic core_reset_pulse(real assert_fraction, real extra_fraction);
    @(posedge core_clk);
    #(assert_fraction * core_period);
    $display("cycle %0d: core reset asserted %0.0f%% into the cycle, batch %0d beat %0d, combine beat %0d, gather beat %0d",
             cycle, 100.0 * assert_fraction, send_queue.size() ? send_queue[0] : -1, beat_index, cw_index, gl_index);
    core_rst_n = 1'b0;
    note_core_reset();
    #((8.0 + extra_fraction) * (core_high + core_low));
    core_rst_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  task automatic ring_reset_pulse(real delay_ns);
    #(delay_ns);
    $display("cycle %0d: ring reset asserted", cycle);
    ring_rst_n = 1'b0;
    note_ring_reset();
    #(4.0 * ring_period);
    ring_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      ring_words[i] = RESET_WORDS[i];

    // Take the third edge after the release for the first access
    @(posedge ring_side_clk);
    @(posedge ring_side_clk);
  endtask

  // Stimulus
  function automatic logic [15:0] bf16(int exponent, int fraction);
    return {1'b0, 8'(exponent), 7'(fraction)};
  endfunction

  function automatic logic [15:0] special_score();
    case ($urandom_range(11))
      0: return {1'b1, 15'($urandom())};
      1: return 16'h8000;
      2: return {9'h0FF, 7'($urandom_range(127, 1))};
      3: return {9'h1FF, 7'($urandom_range(127, 1))};
      4: return 16'h7F80;
      5: return 16'hFF80;
      6: return {9'h000, 7'($urandom_range(127, 1))};
      7: return 16'h7F7F;
      8: return 16'h0080;
      9: return 16'h0000;
      default: return bf16($urandom_range(126, 100), $urandom_range(127));
    endcase
  endfunction

  function automatic int new_batch(int kind);
    int id;
    logic [15:0] palette [4];
    id = batch_count;
    batch_count++;
    if (batch_count > MAX_BATCHES)
      $fatal(1, "more than %0d batches", MAX_BATCHES);
    frame_error_beat[id] = -1;
    for (int k = 0; k < 4; k++)
      palette[k] = bf16($urandom_range(126, 118), $urandom_range(127));
    for (int t = 0; t < TOKENS; t++) begin
      int heavy;
      int base;
      heavy = $urandom_range(3);
      base = $urandom_range(254, 17);
      for (int e = 0; e < EXPERTS; e++) begin
        logic [15:0] value;
        case (kind)
          SOFTMAX: begin
            // Most experts near 1/64, a few peaked ones per token
            if ($urandom_range(15) == 0)
              value = bf16($urandom_range(125, 122), $urandom_range(127));
            else
              value = bf16($urandom_range(121, 117), $urandom_range(127));
          end
          UNIFORM:
            value = bf16($urandom_range(130, 96), $urandom_range(127));
          FEW_VALUES:
            value = palette[$urandom_range(3)];
          SPECIALS:
            value = special_score();
          SPARSE:
            value = ($urandom_range(19) == 0) ? bf16($urandom_range(126, 110), $urandom_range(127)) : 16'h0000;
          ALL_ZERO:
            value = 16'h0000;
          ALL_EQUAL:
            value = 16'h3F00;
          THRESHOLD_TIES: begin
            // Twenty tokens tie at 0.25 above a low floor, so capacity splits the tie
            if ((t + 7 * e) % 25 == 0)
              value = 16'h3E80;
            else if ((t * 13 + e) % 97 == 0)
              value = 16'h3F40;
            else
              value = bf16(100, e);
          end
          CROWDED: begin
            // Every expert chooses among 25 hot tokens, so each has dozens of candidates
            if (t % 21 == 0)
              value = bf16($urandom_range(126, 108), $urandom_range(127));
            else
              value = bf16($urandom_range(100, 96), $urandom_range(127));
          end
          EXPONENT_SWEEP: begin
            // Experts 2t and 2t+9 take exactly 16 tokens each, in two partitions, with
            // exponents 0 to 16 apart so that every leading-one position of q occurs
            if (e == (2 * t) % EXPERTS)
              value = bf16(base, $urandom_range(127));
            else if (e == (2 * t + 9) % EXPERTS)
              value = bf16(base - t % 17, $urandom_range(127));
            else
              value = 16'h0000;
          end
          default: begin
            // One partition holds the strong scores of each token, the rest sit far below
            if ((e % 32) / 8 == heavy)
              value = bf16($urandom_range(126, 119), $urandom_range(127));
            else
              value = bf16($urandom_range(108, 90), $urandom_range(127));
          end
        endcase
        stimulus[id][t][e] = value;
      end
    end
    return id;
  endfunction

  task automatic queue_batch(int kind);
    int id;
    id = new_batch(kind);
    send_queue.push_back(id);
  endtask

  task automatic keep_queued(int depth);
    while (send_queue.size() < depth)
      queue_batch($urandom_range(2));
  endtask

  function automatic ecr_config_t random_config();
    ecr_config_t cfg;
    case ($urandom_range(5))
      0: cfg.capacity = 5'd0;
      1: cfg.capacity = 5'd1;
      2: cfg.capacity = 5'd16;
      3: cfg.capacity = 5'($urandom_range(15, 2));
      4: cfg.capacity = 5'($urandom_range(31, 17));
      default: cfg.capacity = 5'($urandom_range(16, 1));
    endcase
    case ($urandom_range(3))
      0: cfg.topk = 3'd1;
      1: cfg.topk = 3'd4;
      default: cfg.topk = 3'($urandom_range(7));
    endcase
    cfg.active = '1;
    case ($urandom_range(3))
      0: ;
      1: cfg.active = {$urandom(), $urandom()};
      default:
        for (int i = 0; i < 8; i++)
          cfg.active[$urandom_range(63)] = 1'b0;
    endcase
    return cfg;
  endfunction

  // Resets fall after time 0 so that their asynchronous action is seen from any start state
  task automatic start_up(bit ring_clock = 1);
    phase = (test_mode ? "start-up in capture" : "start-up");
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_rst_n = 1'b0;
    #0.1;
    core_clock_on = 1;
    #1.234;
    ring_clock_on = ring_clock;
    wait_core(10);
    wait_ring(6);
    #1.7;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    for (int i = 0; i < 8; i++)
      ring_words[i] = RESET_WORDS[i];
    config_now = RESET_CONFIG;
    config_before = RESET_CONFIG;
    config_uncertain = 0;
    wait_ring(12);
    check_status("after power-up", 16'h0000);
  endtask

  // Poll STATUS until BIST_DONE, then check the whole word once every bit has crossed
  task automatic wait_bist_done(int last_batch, logic [15:0] result, output longint done_seen);
    logic [15:0] status;
    bit busy_seen;
    busy_seen = 0;
    done_seen = -1;
    for (int poll = 0; poll < 4000 && done_seen < 0; poll++) begin
      ring_read("polling STATUS", status);
      if (status[2])
        busy_seen = 1;
      if (status[0]) begin
        done_seen = cycle;
        $display("cycle %0d: BIST_DONE read, STATUS %04h", cycle, status);
        if (cw_pending.size() != 0 && cw_pending[0] <= last_batch || gl_pending.size() != 0 && gl_pending[0] <= last_batch)
          report_error("BIST_DONE set before the batches accepted ahead of it had left");
        wait_ring(8);
        check_status("end of the memory test", result);
      end
      wait_ring(4);
    end
    if (done_seen < 0)
      report_error("BIST_DONE never read");
    if (!busy_seen)
      report_error("BIST_BUSY never read during the memory test");
  endtask

  // Time a memory test started while idle, from the apply until ing_ready is high again
  task automatic time_idle_bist(string context_text);
    longint start;
    bit was_low;
    @(apply_edge);
    start = cycle;
    was_low = 0;
    while (!(was_low && ing_ready === 1'b1) && cycle - start <= BIST_READY_LIMIT) begin
      @(posedge core_clk);
      if (ing_ready === 1'b0)
        was_low = 1;
    end
    if (!was_low)
      report_error($sformatf("%s: ing_ready never low in the %0d core cycles after the apply", context_text, BIST_READY_LIMIT));
    else if (ing_ready !== 1'b1)
      report_error($sformatf("%s: ing_ready not high again within %0d core cycles of the apply", context_text, BIST_READY_LIMIT));
    else
      $display("cycle %0d: %s: ing_ready high again %0d core cycles after the apply", cycle, context_text, cycle - start);
  endtask

  // Runs
  task automatic run_workload();
    ecr_config_t cfg;
    longint worst;
    cfg = RESET_CONFIG;
    configure(cfg);
    wait_ring(25);
    phase = "workload";
    for (int b = 0; b < 6; b++)
      queue_batch(SOFTMAX);
    wait_drain(20000);

    // Measure intervals between first beats
    worst = 0;
    for (int i = 1; i < accept_cycles.size(); i++) begin
      longint interval;
      interval = accept_cycles[i] - accept_cycles[i-1];
      $display("batch %0d started %0d cycles after batch %0d", i, interval, i - 1);
      if (interval > BATCH_CYCLES_LIMIT)
        report_error($sformatf("batch %0d started %0d cycles after the one before, over %0d", i, interval, BATCH_CYCLES_LIMIT));
      if (i >= 2 && interval > worst)
        worst = interval;
    end
    if (accept_cycles.size() < 6)
      report_error($sformatf("only %0d batches accepted", accept_cycles.size()));
    $display("FIGURE batch_cycles %0d", worst);
  endtask

  task automatic run_random();
    ecr_config_t configs [6];
    int kinds [6];
    for (int b = 0; b < 6; b++) begin
      configs[b] = random_config();
      kinds[b] = $urandom_range(KIND_COUNT - 1);
    end
    kinds[$urandom_range(5)] = CROWDED;
    configure(configs[0], 16'h0000, 1);
    wait_ring(25);
    phase = "random";
    for (int b = 0; b < 6; b++)
      queue_batch(kinds[b]);
    for (int b = 1; b < 6; b++) begin
      wait_beat(b - 1, $urandom_range(600, 100));
      bubble_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(30);
      cw_ready_percent = $urandom_range(1) ? 100 : $urandom_range(100, 30);
      gl_ready_percent = $urandom_range(1) ? 100 : $urandom_range(100, 30);
      configure(configs[b], 16'h0000, 1);
    end
    wait_drain(30000);
  endtask

  task automatic run_special();
    int kinds [9] = '{ALL_EQUAL, ALL_ZERO, SPARSE, SPECIALS, THRESHOLD_TIES, CROWDED, PARTITION_HEAVY, CROWDED,
                      EXPONENT_SWEEP};
    ecr_config_t configs [25];
    for (int b = 0; b < 25; b++)
      configs[b] = '{capacity: 5'd16, topk: 3'd4, active: '1};
    configs[0].topk = 3'd3;
    configs[2].capacity = 5'd5;
    configs[2].topk = 3'd2;
    configs[4].topk = 3'd2;
    configs[6].active[9] = 1'b0;
    configs[7].topk = 3'd1;

    // Sweep the capacity over uniform batches, so that every entry of a list serves as a threshold
    for (int c = 1; c <= 16; c++)
      configs[8 + c].capacity = 5'(c);

    configure(configs[0]);
    wait_ring(25);
    phase = "special";
    for (int b = 0; b < 25; b++)
      queue_batch(b < 9 ? kinds[b] : UNIFORM);
    for (int b = 1; b < 25; b++) begin
      wait_beat(b - 1, 300);
      configure(configs[b]);
    end
    wait_drain(30000);
  endtask

  task automatic run_stall();
    longint start;
    phase = "stall";
    cw_ready_percent = 0;
    gl_ready_percent = 0;
    for (int b = 0; b < 6; b++)
      queue_batch(b % 2 ? UNIFORM : SOFTMAX);

    // Stop both streams until ingress holds
    start = cycle;
    wait (batches_received >= 4 || cycle - start > 12000);
    wait_core(2 * BATCH_CYCLES_LIMIT + 1000);
    if (batches_received != 4 || beat_index != 0)
      report_error($sformatf("with both streams stopped the block took %0d whole batches and %0d beats, expected 4 and 0",
                             batches_received, beat_index));
    else
      $display("cycle %0d: ingress holds at the boundary after 4 batches, %0d beats", cycle, 4 * BATCH_BEATS);
    if (ing_ready !== 1'b0)
      report_error("ing_ready high at the boundary with every buffer full");

    // Release both streams at once
    phase = "stall release";
    cw_ready_percent = 100;
    gl_ready_percent = 100;
    wait_drain(20000);

    // Stop each stream alone
    phase = "one stream stalled";
    cw_ready_percent = 0;
    queue_batch(FEW_VALUES);
    queue_batch(SOFTMAX);
    queue_batch(SPARSE);
    wait (batches_received >= 8);
    wait_core(1500);
    cw_ready_percent = 100;
    gl_ready_percent = 0;
    wait_core(1500);
    gl_ready_percent = 100;
    wait_drain(20000);
  endtask

  task automatic run_backpressure();
    bit done;
    ecr_config_t cfg;
    phase = "backpressure";
    cfg = '{capacity: 5'd12, topk: 3'd3, active: '1};
    configure(cfg);
    wait_ring(25);
    bubble_percent = 10;
    for (int b = 0; b < 6; b++)
      queue_batch(b % 3 == 2 ? FEW_VALUES : SOFTMAX);
    done = 0;
    fork
      begin
        while (!done) begin
          int choice [5] = '{0, 10, 50, 90, 100};
          cw_ready_percent = choice[$urandom_range(4)];
          gl_ready_percent = choice[$urandom_range(4)];
          wait_core($urandom_range(600, 50));
        end
      end
    join_none
    wait_beat(3, 400);
    cfg = '{capacity: 5'd16, topk: 3'd4, active: '1};
    configure(cfg);
    wait (send_queue.size() == 0);
    done = 1;
    wait_core(700);
    cw_ready_percent = 100;
    gl_ready_percent = 100;
    wait_drain(20000);
  endtask

  task automatic run_reset_core();
    ecr_config_t cfg;
    real fractions [4] = '{0.0014, 0.25, 0.5, 0.998};
    int offsets [3];
    phase = "reset_core";
    cfg = '{capacity: 5'd12, topk: 3'd3, active: 64'hFFFF_7FFF_FFEF_FFFF};
    configure(cfg);
    wait_ring(25);
    cw_ready_percent = 70;
    gl_ready_percent = 70;
    bubble_percent = 5;

    // Misframe the first batch
    queue_batch(SOFTMAX);
    frame_error_beat[0] = 700;
    queue_batch(UNIFORM);
    queue_batch(FEW_VALUES);
    wait_beat(1, 10);
    wait_ring(12);
    check_status("after a misframed batch", 16'h0008);

    // Reset mid-ingress, 1 ps after an edge
    keep_queued(3);
    wait_beat(2, 517);
    core_reset_pulse(fractions[0], 0.0);
    wait_ring(12);
    check_status("after core reset", 16'h0000);
    wait_done(batches_done + 1, 6000);

    // Reset while the combine stream is mid-batch
    phase = "reset_core mid-stream";
    keep_queued(3);
    wait (cw_index >= 200);
    core_reset_pulse(fractions[1], 0.3);
    wait_done(batches_done + 1, 6000);

    // Reset while an apply crosses to the core
    offsets[0] = $urandom_range(3);
    offsets[1] = 10 + $urandom_range(10);
    offsets[2] = 24 + $urandom_range(12);
    for (int i = 0; i < 3; i++) begin
      phase = $sformatf("reset_core during apply, offset %0d", offsets[i]);
      keep_queued(3);
      wait_beat(batches_received, 100);
      cfg = random_config();
      cfg.capacity = 5'($urandom_range(15, 3));
      ring_write(cfg, 16'h0000, 0);
      fork
        ring_apply_now();
        begin
          @(apply_edge);
          wait_core(offsets[i]);
          core_reset_pulse(fractions[i + 1], 0.1 * i);
        end
      join
      wait_done(batches_done + 1, 6000);
    end
    stop_ingress();
    wait_drain(10000);
    check_status("at the end", 16'h0000);
  endtask

  task automatic run_reset_ring();
    ecr_config_t cfg;
    logic [15:0] status;
    phase = "reset_ring";
    cfg = '{capacity: 5'd16, topk: 3'd2, active: '1};
    configure(cfg);
    wait_ring(25);
    cw_ready_percent = 90;
    gl_ready_percent = 90;
    for (int b = 0; b < 8; b++)
      queue_batch(b % 2 ? UNIFORM : SOFTMAX);

    // Reset in the middle of a shift
    wait_beat(0, 200);
    fork
      ring_write('{capacity: 5'd3, topk: 3'd1, active: 64'h0F0F}, 16'h0000, 0);
      begin
        wait_ring(4);
        ring_reset_pulse(1.1);
      end
    join
    ring_read("first access after ring reset", status);
    wait_ring(3);

    // Reset while an apply crosses to the core, one offset per batch
    for (int i = 0; i < 6; i++) begin
      int offset;
      offset = 7 * i + $urandom_range(6);
      phase = $sformatf("reset_ring during apply, offset %0d", offset);
      wait_beat(i + 1, 150);
      cfg = random_config();
      cfg.capacity = 5'($urandom_range(16, 1));
      ring_write(cfg, 16'h0000, 1);
      fork
        ring_apply_now();
        begin
          @(apply_edge);
          wait_core(offset);
          ring_reset_pulse(0.37 * ($urandom_range(9) + 1) * core_period / 4.0);
        end
      join
      ring_read("first access after ring reset", status);
    end
    wait_drain(20000);
    check_status("at the end", 16'h0000);
  endtask

  task automatic run_reset_all();
    ecr_config_t cfg;
    logic [15:0] status;
    phase = "reset_all";
    test_rst_n = 1'b1;
    cfg = '{capacity: 5'd9, topk: 3'd4, active: '1};
    configure(cfg);
    wait_ring(25);
    cw_ready_percent = 80;
    gl_ready_percent = 80;
    bubble_percent = 3;
    for (int i = 0; i < 4; i++) begin
      int offset;
      offset = (i == 0) ? -1 : 4 + 10 * (i - 1) + $urandom_range(8);
      phase = (i == 0) ? "reset_all in mid-traffic" : $sformatf("reset_all during apply, offset %0d", offset);
      keep_queued(3);
      wait_beat(batches_received, 200 + 150 * i);
      if (offset >= 0) begin
        cfg = random_config();
        cfg.capacity = 5'($urandom_range(16, 2));
        ring_write(cfg, 16'h0000, 0);
      end
      fork
        if (offset >= 0)
          ring_apply_now();
        begin
          if (offset >= 0)
            @(apply_edge);
          wait_core(offset >= 0 ? offset : 3);
          fork
            core_reset_pulse(0.2 * i + 0.05, 0.0);
            ring_reset_pulse(0.0);
            begin
              // Pulse the test reset with its clock running
              test_rst_n = 1'b0;
              test_clock_on = 1;
              #(5.0 * test_period);
              test_clock_on = 0;
              #(test_period);
              test_rst_n = 1'b1;
            end
          join
        end
      join
      ring_read("first access after both resets", status);
      wait_ring(12);
      check_status("after both resets", 16'h0000);
      wait_done(batches_done + 1, 6000);
    end
    stop_ingress();
    wait_drain(10000);
  endtask

  task automatic run_ring_bist();
    logic [15:0] words_in [];
    logic [15:0] words_out [];
    logic [15:0] after_last;
    bit aborted;
    longint done_seen;
    ecr_config_t cfg_a;
    ecr_config_t cfg_b;
    ecr_config_t cfg_c;

    // Shift every word through the whole chain
    phase = "ring readback";
    words_in = new[16];
    for (int i = 0; i < 8; i++) begin
      words_in[i] = 16'($urandom());
      words_in[8 + i] = RESET_WORDS[i];
    end
    ring_shift_words(words_in, words_out, after_last, aborted);
    for (int i = 0; i < 8; i++) begin
      if (i < 7 && words_out[i] !== RESET_WORDS[i])
        report_error($sformatf("ring word %0d read %04h after reset, expected %04h", i, words_out[i], RESET_WORDS[i]));
      if (words_out[8 + i] !== words_in[i])
        report_error($sformatf("ring word %0d read %04h after a continuous shift, expected %04h", i, words_out[8 + i], words_in[i]));
    end
    if (after_last !== words_in[8])
      report_error($sformatf("ring_dout after the last shift %04h, expected %04h", after_last, words_in[8]));

    // Check that word 7 reloads on an edge without shift
    words_in = new[8];
    for (int i = 0; i < 8; i++)
      words_in[i] = 16'($urandom());
    ring_shift_words(words_in, words_out, after_last, aborted);
    for (int i = 0; i < 8; i++)
      ring_words[i] = words_in[i];
    wait_ring(2);
    check_status("STATUS after a pattern was shifted into word 7", 16'h0000);
    ring_write(RESET_CONFIG, 16'h0000, 0);

    // Change the configuration between batches
    phase = "ring configuration";
    cfg_a = '{capacity: 5'd8, topk: 3'd3, active: 64'hFFF0_FFFF_FF0F_FFFF};
    cfg_b = '{capacity: 5'd16, topk: 3'd4, active: 64'hFFFF_FFFF_FFFF_FFFE};
    configure(cfg_a);
    wait_ring(25);
    queue_batch(SOFTMAX);
    queue_batch(UNIFORM);
    frame_error_beat[1] = 700;
    for (int b = 2; b < 6; b++)
      queue_batch(b % 2 ? FEW_VALUES : SOFTMAX);
    wait_beat(0, 300);
    configure(cfg_b);

    // Shift new words with ring_apply high, which must not apply them
    wait_beat(1, 100);
    cfg_c = '{capacity: 5'd2, topk: 3'd1, active: 64'h00FF_00FF_00FF_00FF};
    shift_with_apply = 1;
    ring_write(cfg_c, 16'h0000, 0);
    shift_with_apply = 0;
    $display("cycle %0d: words shifted with ring_apply high", cycle);
    wait_beat(2, 10);
    wait_ring(12);
    check_status("after a misframed batch", 16'h0008);
    wait_beat(2, 200);
    configure(cfg_b, 16'h0002);
    wait_ring(12);
    check_status("after CLEAR_FRAME_ERR", 16'h0000);

    // Request the memory test in mid-batch
    phase = "memory test";
    wait_beat(3, 300);
    configure(cfg_b, 16'h0001);
    wait_bist_done(3, 16'h0001, done_seen);
    wait (bist_resume_cycle >= 0 || cycle > done_seen + 2000);
    if (bist_resume_cycle < 0)
      report_error("ingress did not resume after the memory test");
    else if (done_seen - bist_resume_cycle > 300)
      report_error($sformatf("ingress resumed at cycle %0d, BIST_DONE first read at cycle %0d",
                             bist_resume_cycle, done_seen));
    else
      $display("cycle %0d: ingress resumed after the memory test at cycle %0d", cycle, bist_resume_cycle);
    wait_drain(20000);
    check_status("after traffic resumed", 16'h0001);

    // Start a second test while idle, which clears BIST_DONE first
    phase = "second memory test";
    ring_write(cfg_b, 16'h0001, 0);
    fork
      time_idle_bist("second memory test");
    join_none
    ring_apply_now();
    bist_watch = 0;
    wait_ring(12);
    check_status("second memory test running", 16'h0004);
    wait_bist_done(-1, 16'h0001, done_seen);

    // Clear the result with a core reset
    phase = "core reset after memory test";
    core_reset_pulse(0.6, 0.0);
    wait_ring(12);
    check_status("after core reset", 16'h0000);
  endtask

  // Give the STATUS fail bits of the SRAMs that +sram_fault names
  function automatic logic [15:0] fault_status_bits(string name);
    for (int i = 0; i + 6 < name.len(); i++) begin
      byte digit;
      digit = name[i + 6];
      if (name.substr(i, i + 5) == "u_part" && digit >= "0" && digit <= "3")
        return 16'h0010 << (digit - "0");
    end
    return 16'h0100;
  endfunction

  task automatic run_bist_fail();
    string fault_name;
    logic [15:0] result;
    longint done_seen;

    phase = "failing memory test";
    if (!$value$plusargs("sram_fault=%s", fault_name)) begin
      report_error("no +sram_fault=NAME given, so no SRAM can fail");
      return;
    end
    result = 16'h0003 | fault_status_bits(fault_name);
    $display("SRAMs with %s in their path hold read bit 0 at 0, STATUS %04h expected after each test", fault_name, result);

    // Run a test, which must find the fault
    ring_write(RESET_CONFIG, 16'h0001, 0);
    fork
      time_idle_bist("first memory test");
    join_none
    ring_apply_now();
    bist_watch = 0;
    wait_ring(12);
    check_status("first memory test running", 16'h0004);
    if (ing_ready !== 1'b0)
      report_error("ing_ready high at the batch boundary during the memory test");
    wait_bist_done(-1, result, done_seen);
    if (ing_ready !== 1'b1)
      report_error("ing_ready still low after the memory test ended");

    // Check that the result stays
    wait_ring(40);
    check_status("result kept", result);

    // Repeat the test, which clears the result while it runs
    phase = "repeated memory test";
    ring_write(RESET_CONFIG, 16'h0001, 0);
    fork
      time_idle_bist("repeated memory test");
    join_none
    ring_apply_now();
    bist_watch = 0;
    wait_ring(12);
    check_status("repeated memory test running", 16'h0004);
    wait_bist_done(-1, result, done_seen);

    // Clear the result with a core reset
    phase = "core reset after a failed test";
    core_reset_pulse(0.4, 0.0);
    wait_ring(12);
    check_status("after core reset", 16'h0000);
  endtask

  task automatic run_shift();
    int pulse;
    int shifts [4];
    int total;
    int warm_up;
    bit test_reset_done;
    logic [543:0] wide;
    ecr_config_t cfg;

    // Stop the functional clocks, then enter shift with every clock low
    phase = "shift entry";
    act_samples = 0;
    reset_seen_low = 0;
    core_clock_on = 0;
    ring_clock_on = 0;
    #10.0;
    test_mode = 1'b1;
    #2.0;
    scan_en = 1'b1;
    #2.0;

    // Shift the ring throughout, so that the top's registers have data to move
    ring_shift = 1'b1;
    outputs_seen = registered_outputs;
    scan_out_seen = scan_out;
    shift_watch = 1;
    test_rst_n = 1'b0;
    test_clock_on = 1;
    repeat (6) @(posedge test_clk);
    #0.4;
    test_rst_n = 1'b1;

    // Drive 0011 on every chain, one bit per pulse of its phase
    phase = "shift";
    total = 6000;
    warm_up = 2500;
    pulse = 0;
    shifts = '{0, 0, 0, 0};
    test_reset_done = 0;
    while (shifts[3] < total) begin
      @(posedge test_clk);
      pulse++;
      @(negedge test_clk);
      ring_din = 16'($urandom());
      for (int w = 0; w < 17; w++)
        wide[32*w +: 32] = $urandom();
      act_in = wide[520:0];
      if (pulse >= 3 && test_rst_n) begin
        int n;
        n = (pulse - 3) % 4;
        shifts[n]++;
        for (int c = 0; c < 40; c++) begin
          int chain_phase;
          chain_phase = (c < 32) ? c / 8 : 0;
          if (chain_phase == n)
            scan_in[c] = 1'(((shifts[n] + c) >> 1) & 1);
        end
        if (shifts[n] > warm_up && $isunknown(scan_out))
          report_error($sformatf("scan_out unknown after %0d shifts: %010h", shifts[n], scan_out));
      end
      if ($isunknown(ing_ready) || $isunknown(cw_tvalid) || $isunknown(gl_tvalid))
        report_error("handshake output unknown in shift");

      // Reset the divider half way
      if (!test_reset_done && shifts[3] == total / 2 && pulse % 4 == 2) begin
        $display("test pulse %0d: test reset for 4 cycles", pulse);
        #0.3;
        test_rst_n = 1'b0;
        repeat (4) @(posedge test_clk);
        #0.6;
        test_rst_n = 1'b1;
        pulse = 0;
        test_reset_done = 1;
      end
      if (pulse % 8000 == 0)
        $display("test pulse %0d: %0d shifts on phase 0", pulse, shifts[0]);
    end
    $display("shifted %0d, %0d, %0d and %0d times on phases 0 to 3", shifts[0], shifts[1], shifts[2], shifts[3]);
    $display("outputs moved on %0d phase 0 pulses", phase0_moves);

    // Return to func through capture, with clocks low while scan_en changes
    phase = "capture";
    ring_shift = 1'b0;
    test_clock_on = 0;
    #5.0;
    shift_watch = 0;
    scan_en = 1'b0;
    #2.0;
    core_clock_on = 1;
    @(posedge core_clk);

    // Run one batch in capture mode, with the ring on the core clock
    phase = "batch in capture";
    act_samples = 0;
    reset_seen_low = 0;
    core_clock_on = 0;
    #5.0;
    start_up(0);
    cfg = '{capacity: 5'd7, topk: 3'd3, active: 64'hFFFF_FFFF_7FFF_FFFF};
    configure(cfg);
    wait_core(150);
    queue_batch(CROWDED);
    wait_drain(10000);
    core_clock_on = 0;
    #5.0;
    test_mode = 1'b0;
    test_rst_n = 1'b0;
    #2.0;

    // Reset both domains and run a batch
    phase = "func after shift";
    act_samples = 0;
    reset_seen_low = 0;
    start_up();
    cfg = '{capacity: 5'd16, topk: 3'd4, active: '1};
    configure(cfg);
    wait_ring(25);
    queue_batch(SOFTMAX);
    wait_drain(10000);
  endtask

  initial begin
    real period;
    for (int i = 0; i < MAX_BATCHES; i++)
      frame_error_beat[i] = -1;
    for (int i = 0; i < 7; i++)
      act_history[i] = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    void'($urandom(seed));
    $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);

    case (test_name)
      "shift": watchdog_ns = 200000.0;
      "ring_bist": watchdog_ns = 400000.0;
      default: watchdog_ns = 100000.0;
    endcase

    start_up();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "special": run_special();
      "stall": run_stall();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      "ring_bist": run_ring_bist();
      "bist_fail": run_bist_fail();
      "shift": run_shift();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
