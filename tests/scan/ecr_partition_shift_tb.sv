// Partition scan shift
`timescale 1ns / 10ps

module ecr_partition_shift_tb;

  import scan_shift_pkg::*;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam int CAPTURES = 2;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 0.7407;
  localparam realtime SETTLE = 5.0;

  logic         core_clk = 1'b0;
  logic         shift_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         sc_valid = 1'b0;
  logic         sc_beat = 1'b0;
  logic [127:0] sc_data = '0;
  logic         sc_last = 1'b0;
  logic         cd_valid;
  logic [8:0]   cd_token;
  logic [59:0]  cd_score;
  logic [15:0]  cd_expert;
  logic [3:0]   cd_mask;
  logic         fb_valid = 1'b0;
  logic [8:0]   fb_token = '0;
  logic [3:0]   fb_keep = '0;
  logic [15:0]  fb_expert = '0;
  logic [7:0]   fb_slot = '0;
  logic         gd_grant = 1'b0;
  logic         gd_valid;
  logic [3:0]   gd_expert;
  logic [255:0] gd_list;
  logic [4:0]   cfg_capacity = '0;
  logic [15:0]  cfg_active = '0;
  logic         cfg_pass2_start = 1'b0;
  logic         cfg_bist_start = 1'b0;
  logic         st_buf_free;
  logic         st_pass1_done;
  logic         st_bist_done;
  logic         st_bist_fail;
  logic [520:0] act_in = '0;
  logic [520:0] act_out;

  ecr_partition dut (.*);

  // Count edges at the root of the scan clock
  int root_edges = 0;

  always @(posedge dut.\u_clock_mux.u_mux .Y) begin
    root_edges++;
  end

  chain_entry chains [MAX_CHAINS];
  int         length [CHAINS];
  int         inversions [CHAINS];
  logic       history [CHAINS][$];
  logic       observed [CHAINS][$];
  int         measured [CHAINS];
  logic       measured_inversion [CHAINS];
  int         checked [CHAINS];
  int         errors [CHAINS];
  int         unknown [CHAINS];
  int         longest = 0;
  int         failures = 0;

  // Report a failure, with the first few of each chain in full
  function automatic void fail_chain(int chain, string message);
    errors[chain]++;
    failures++;
    if (errors[chain] <= 4) begin
      $display("  FAIL chain %0d: %s", chain, message);
    end
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("  FAIL %s", message);
  endfunction

  // Shift count bits of a pattern into every chain
  // Before each edge, scan_out must show the bit that went in exactly length
  // edges earlier, inverted once per inverting cell.
  task automatic shift(pattern_kind kind, int seed, int count);
    int edges_before;
    int position;
    logic expected;
    logic value;

    edges_before = root_edges;
    for (int index = 0; index < count; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = history[chain].size();
        observed[chain].push_back(scan_out[chain]);
        if (position >= length[chain]) begin
          expected = history[chain][position - length[chain]] ^ logic'(inversions[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            fail_chain(chain, $sformatf("%s bit %0d out as %b, expected %b",
                                        kind.name(), position - length[chain], scan_out[chain], expected));
          end
        end else if (scan_out[chain] === 1'bx) begin
          unknown[chain]++;
        end
        value = pattern_bit(kind, chain, index, seed);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end
      #(SHIFT_PERIOD / 2) shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clk = 1'b0;
    end

    if (root_edges - edges_before != count) begin
      fail($sformatf("%0d shift edges at the root clock for %0d shift pulses", root_edges - edges_before, count));
    end
  endtask

  // Change scan_en with both clocks low and check that no edge passes
  task automatic set_scan_enable(logic value);
    int edges_before;

    edges_before = root_edges;
    #(SETTLE) scan_en = value;
    #(SETTLE);
    if (root_edges != edges_before) begin
      fail($sformatf("%0d root clock edges while scan_en went to %b", root_edges - edges_before, value));
    end
  endtask

  // Give one capture pulse on core_clk
  task automatic capture();
    int edges_before;

    edges_before = root_edges;
    #(SETTLE) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
    #(SETTLE);
    if (root_edges - edges_before != 1) begin
      fail($sformatf("%0d root clock edges for one capture pulse", root_edges - edges_before));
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
    string listing;
    int count;
    int total;

    // Read the listing
    if (!$value$plusargs("listing=%s", listing)) begin
      $display("ecr_partition_shift_tb: FAIL, no +listing=FILE");
      $finish;
    end
    count = read_listing(listing, chains);
    if (count != CHAINS) begin
      $display("ecr_partition_shift_tb: FAIL, %0d chains read from %s, expected %0d", count, listing, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chains[chain].present || chains[chain].cells != chains[chain].length) begin
        $display("ecr_partition_shift_tb: FAIL, chain %0d listed with %0d cells for length %0d",
                 chain, chains[chain].cells, chains[chain].length);
        $finish;
      end
      length[chain] = chains[chain].length;
      inversions[chain] = chains[chain].inversions;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $display("listing %s: %0d chains, longest %0d", listing, count, longest);

    // Shift the toggle and the walking pattern through
    #(SETTLE);
    $display("shift: toggle pattern, %0d bits", longest + EXTRA);
    shift(TOGGLE, 0, longest + EXTRA);
    $display("shift: walking pattern, %0d bits", longest + EXTRA);
    shift(WALKING, 0, longest + EXTRA);

    // Load, capture and unload, with each unload loading the next pattern
    $display("shift: load random pattern 0, %0d bits", longest);
    shift(RANDOM, 0, longest);
    measure();
    for (int round = 1; round <= CAPTURES; round++) begin
      set_scan_enable(1'b0);
      capture();
      set_scan_enable(1'b1);
      $display("capture %0d: one core_clk pulse, unloading with random pattern %0d", round, round);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].delete();
        observed[chain].delete();
      end
      shift(RANDOM, round, longest + EXTRA);
    end

    // Report each chain
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inversions %0d, measured %s, %0d bits checked, %0d errors, %0d unknown before the first check",
               chain, length[chain], inversions[chain], describe(measured[chain], measured_inversion[chain]),
               checked[chain], errors[chain], unknown[chain]);
      total += checked[chain];
      if (checked[chain] == 0) begin
        fail($sformatf("chain %0d: nothing checked", chain));
      end
    end
    $display("%0d bits checked, %0d root clock edges, %0d failures", total, root_edges, failures);
    if (failures == 0) begin
      $display("ecr_partition_shift_tb: PASS");
    end else begin
      $display("ecr_partition_shift_tb: FAIL");
    end
    $finish;
  end

endmodule
