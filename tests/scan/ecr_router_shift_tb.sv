// Block scan shift
`timescale 1ns / 10ps

module ecr_router_shift_tb;

  import scan_shift_pkg::*;

  localparam int CHAINS = 40;
  localparam int PARTITIONS = 4;
  localparam int ROOTS = PARTITIONS + 2;
  localparam int EXTRA = 64;
  localparam int CAPTURES = 2;
  localparam realtime TEST_PERIOD = 2.5;
  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime SETTLE = 5.0;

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
  logic         cw_tready = 1'b0;
  logic [127:0] cw_tdata;
  logic         cw_tlast;
  logic         gl_tvalid;
  logic         gl_tready = 1'b0;
  logic [255:0] gl_tdata;
  logic         gl_tlast;
  logic [520:0] act_in = '0;
  logic [520:0] act_out;
  logic         ring_shift = 1'b0;
  logic         ring_apply = 1'b0;
  logic [15:0]  ring_din = '0;
  logic [15:0]  ring_dout;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  ecr_router dut (.*);

  // Test clock pulses since test_rst_n rose, 0 before the first
  int pulse = 0;
  bit shifting = 1'b0;
  bit watching = 1'b0;
  int failures = 0;

  // Drive the functional inputs at random while the chains shift
  // Every flop on a chain takes SI with scan_en high, so no chain may see
  // them.
  function automatic logic [543:0] random_bits();
    for (int word = 0; word < 17; word++) begin
      random_bits[32*word +: 32] = $urandom;
    end
  endfunction

  logic [543:0] noise;

  always @(negedge test_clk) begin
    if (shifting) begin
      noise = random_bits();
      ing_valid  <= 1'($urandom);
      ing_data   <= noise[511:0];
      ing_last   <= 1'($urandom);
      cw_tready  <= 1'($urandom);
      gl_tready  <= 1'($urandom);
      noise = random_bits();
      act_in     <= noise[520:0];
      ring_shift <= 1'($urandom);
      ring_apply <= 1'($urandom);
      ring_din   <= 16'($urandom);
    end
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("  FAIL %s", message);
    end
  endfunction

  // Give the shift phase of a test clock pulse, or -1 for none
  function automatic int pulse_phase(int number);
    return (number >= 3) ? (number - 3) % 4 : -1;
  endfunction

  function automatic int chain_phase(int chain);
    return (chain < 32) ? chain / 8 : 0;
  endfunction

  // Roots 0 to 3 are the partitions', 4 the top core's and 5 the ring's
  function automatic int root_phase(int root);
    return (root < PARTITIONS) ? root : 0;
  endfunction

  function automatic string root_name(int root);
    return (root < PARTITIONS) ? $sformatf("u_part%0d", root) : ((root == PARTITIONS) ? "core" : "ring");
  endfunction

  // Count and place the edges at each root clock
  // Partition n's root must pass only pulses of phase n in shift, and the
  // top's roots only those of phase 0.
  int root_edges [ROOTS];

  function automatic void root_edge(int root);
    root_edges[root]++;
    if (shifting) begin
      if (pulse_phase(pulse) != root_phase(root)) begin
        fail($sformatf("root %0d (%s) edge at test clock pulse %0d, which belongs to phase %0d", root, root_name(root), pulse, pulse_phase(pulse)));
      end
    end
  endfunction

  always @(posedge dut.u_part0.\u_clock_mux.u_mux .Y) root_edge(0);
  always @(posedge dut.u_part1.\u_clock_mux.u_mux .Y) root_edge(1);
  always @(posedge dut.u_part2.\u_clock_mux.u_mux .Y) root_edge(2);
  always @(posedge dut.u_part3.\u_clock_mux.u_mux .Y) root_edge(3);
  always @(posedge dut.\u_core_clock_mux.u_mux .Y) root_edge(4);
  always @(posedge dut.\u_ring_clock_mux.u_mux .Y) root_edge(5);

  chain_entry partition_chains [MAX_CHAINS];
  chain_entry top_chains [MAX_CHAINS];
  int         length [CHAINS];
  int         inversions [CHAINS];
  logic       history [CHAINS][$];
  logic       observed [CHAINS][$];
  int         measured [CHAINS];
  logic       measured_inversion [CHAINS];
  logic       last_out [CHAINS];
  int         checked [CHAINS];
  int         errors [CHAINS];
  int         longest = 0;

  function automatic void fail_chain(int chain, string message);
    errors[chain]++;
    if (errors[chain] <= 4) begin
      fail($sformatf("chain %0d: %s", chain, message));
    end else begin
      failures++;
    end
  endfunction

  // Give one test clock pulse, with the data of its phase's chains set up
  // The chains of other phases must hold scan_out through the pulse before.
  task automatic test_pulse(pattern_kind kind, int seed, ref int shifts [CHAINS]);
    int phase;
    int last_phase;
    int position;
    logic expected;
    logic value;

    phase = pulse_phase(pulse + 1);
    last_phase = pulse_phase(pulse);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (watching && chain_phase(chain) != last_phase && scan_out[chain] !== last_out[chain]) begin
        fail_chain(chain, $sformatf("scan_out changed at pulse %0d of phase %0d", pulse, last_phase));
      end
      last_out[chain] = scan_out[chain];
      if (chain_phase(chain) != phase) begin
        continue;
      end
      position = history[chain].size();
      observed[chain].push_back(scan_out[chain]);
      if (position >= length[chain]) begin
        expected = history[chain][position - length[chain]] ^ logic'(inversions[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          fail_chain(chain, $sformatf("%s bit %0d out as %b, expected %b",
                                      kind.name(), position - length[chain], scan_out[chain], expected));
        end
      end
      value = pattern_bit(kind, chain, shifts[chain], seed);
      scan_in[chain] = value;
      history[chain].push_back(value);
      shifts[chain]++;
    end

    watching = 1'b1;
    #(TEST_PERIOD / 2);
    pulse++;
    test_clk = 1'b1;
    #(TEST_PERIOD / 2) test_clk = 1'b0;
  endtask

  // Shift count bits of a pattern into every chain, each on its own phase
  task automatic shift(pattern_kind kind, int seed, int count);
    int shifts [CHAINS];
    int edges_before [ROOTS];
    int first;
    int expected;
    bit done;

    edges_before = root_edges;
    first = pulse + 1;
    shifts = '{default: 0};
    done = 1'b0;
    while (!done) begin
      test_pulse(kind, seed, shifts);
      done = 1'b1;
      foreach (shifts[chain]) begin
        if (shifts[chain] < count) begin
          done = 1'b0;
        end
      end
    end

    // Each root must have passed exactly the pulses of its phase
    for (int root = 0; root < ROOTS; root++) begin
      expected = 0;
      for (int number = first; number <= pulse; number++) begin
        if (pulse_phase(number) == root_phase(root)) begin
          expected++;
        end
      end
      if (root_edges[root] - edges_before[root] != expected) begin
        fail($sformatf("root %0d passed %0d edges in pulses %0d to %0d, expected %0d",
                       root, root_edges[root] - edges_before[root], first, pulse, expected));
      end
    end
  endtask

  // Check that no root edge passed since a snapshot
  function automatic void check_quiet(int edges_before [ROOTS], string window);
    for (int root = 0; root < ROOTS; root++) begin
      if (root_edges[root] != edges_before[root]) begin
        fail($sformatf("root %0d passed %0d edges %s", root, root_edges[root] - edges_before[root], window));
      end
    end
  endfunction

  // Change scan_en with every clock low
  task automatic set_scan_enable(logic value);
    int edges_before [ROOTS];

    edges_before = root_edges;
    shifting = 1'b0;
    #(SETTLE) scan_en = value;
    #(SETTLE);
    shifting = value;
    check_quiet(edges_before, $sformatf("while scan_en went to %b", value));
  endtask

  // Give one capture pulse on core_clk, which every root must pass once
  task automatic capture();
    int edges_before [ROOTS];

    edges_before = root_edges;
    watching = 1'b0;
    #(SETTLE) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
    #(SETTLE);
    for (int root = 0; root < ROOTS; root++) begin
      if (root_edges[root] - edges_before[root] != 1) begin
        fail($sformatf("root %0d passed %0d edges for one capture pulse", root, root_edges[root] - edges_before[root]));
      end
    end
  endtask

  // Measure each chain from the stream shifted so far
  function automatic void measure();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!measure_chain(history[chain], observed[chain], length[chain], measured[chain], measured_inversion[chain])) begin
        measured[chain] = -1;
        fail_chain(chain, "no length near the listed one explains what came out");
      end else if (measured[chain] != length[chain] || measured_inversion[chain] != logic'(inversions[chain] % 2)) begin
        fail_chain(chain, $sformatf("measured length %0d, %s, listed %0d, %s", measured[chain],
                                    measured_inversion[chain] ? "inverting" : "not inverting", length[chain],
                                    (inversions[chain] % 2) ? "inverting" : "not inverting"));
      end
    end
  endfunction

  initial begin
    string partition_listing;
    string top_listing;
    int count;
    int total;
    int edges_before [ROOTS];

    // Read both listings
    if (!$value$plusargs("partition_listing=%s", partition_listing)
        || !$value$plusargs("top_listing=%s", top_listing)) begin
      $display("ecr_router_shift_tb: FAIL, needs +partition_listing=FILE and +top_listing=FILE");
      $finish;
    end
    count = read_listing(partition_listing, partition_chains);
    if (count != 8) begin
      $display("ecr_router_shift_tb: FAIL, %0d chains read from %s, expected 8", count, partition_listing);
      $finish;
    end
    count = read_listing(top_listing, top_chains);
    if (count != 8) begin
      $display("ecr_router_shift_tb: FAIL, %0d chains read from %s, expected 8", count, top_listing);
      $finish;
    end

    // Give chain 8n+i the partition's chain i, and the top chains their own
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_entry entry;

      entry = (chain < 32) ? partition_chains[chain % 8] : top_chains[chain];
      if (!entry.present || entry.cells != entry.length) begin
        $display("ecr_router_shift_tb: FAIL, chain %0d missing or listed with %0d cells for length %0d",
                 chain, entry.cells, entry.length);
        $finish;
      end
      length[chain] = entry.length;
      inversions[chain] = entry.inversions;
      longest = (entry.length > longest) ? entry.length : longest;
    end
    $display("listings %s and %s: 40 chains, longest %0d", partition_listing, top_listing, longest);

    // Hold the divider in reset with the test clock running
    edges_before = root_edges;
    repeat (8) begin
      #(TEST_PERIOD / 2) test_clk = 1'b1;
      #(TEST_PERIOD / 2) test_clk = 1'b0;
    end
    check_quiet(edges_before, "while test_rst_n was low");
    #(TEST_PERIOD / 4) test_rst_n = 1'b1;
    #(TEST_PERIOD / 4);
    shifting = 1'b1;
    $display("test_rst_n released after 8 test clock pulses");

    // Shift the toggle and the walking pattern through
    $display("shift: toggle pattern, %0d bits a chain", longest + EXTRA);
    shift(TOGGLE, 0, longest + EXTRA);
    $display("shift: walking pattern, %0d bits a chain, at pulse %0d", longest + EXTRA, pulse);
    shift(WALKING, 0, longest + EXTRA);

    // Load, capture and unload, with each unload loading the next pattern
    $display("shift: load random pattern 0, %0d bits a chain, at pulse %0d", longest, pulse);
    shift(RANDOM, 0, longest);
    measure();
    for (int round = 1; round <= CAPTURES; round++) begin
      set_scan_enable(1'b0);
      capture();
      set_scan_enable(1'b1);
      $display("capture %0d: one core_clk pulse, unloading with random pattern %0d from pulse %0d", round, round, pulse + 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].delete();
        observed[chain].delete();
      end
      shift(RANDOM, round, longest + EXTRA);
    end

    // Report each chain and each group
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: phase %0d, length %0d, inversions %0d, measured %s, %0d bits checked, %0d errors",
               chain, chain_phase(chain), length[chain], inversions[chain], describe(measured[chain], measured_inversion[chain]),
               checked[chain], errors[chain]);
      total += checked[chain];
      if (checked[chain] == 0) begin
        fail($sformatf("chain %0d: nothing checked", chain));
      end
    end
    for (int group = 0; group < 5; group++) begin
      int group_checked;
      int group_errors;
      int shortest;
      int group_longest;

      group_checked = 0;
      group_errors = 0;
      shortest = longest;
      group_longest = 0;

      for (int chain = 8 * group; chain < 8 * group + 8; chain++) begin
        group_checked += checked[chain];
        group_errors += errors[chain];
        shortest = (length[chain] < shortest) ? length[chain] : shortest;
        group_longest = (length[chain] > group_longest) ? length[chain] : group_longest;
      end
      $display("group %s, chains %0d to %0d on phase %0d: lengths %0d to %0d, %0d bits checked, %0d errors",
               (group < PARTITIONS) ? $sformatf("u_part%0d", group) : "top", 8 * group, 8 * group + 7,
               chain_phase(8 * group), shortest, group_longest, group_checked, group_errors);
    end
    for (int root = 0; root < ROOTS; root++) begin
      $display("root %0d (%s): %0d edges", root, root_name(root), root_edges[root]);
    end
    $display("%0d bits checked over %0d test clock pulses, %0d failures", total, pulse, failures);
    if (failures == 0) begin
      $display("ecr_router_shift_tb: PASS");
    end else begin
      $display("ecr_router_shift_tb: FAIL");
    end
    $finish;
  end

endmodule
