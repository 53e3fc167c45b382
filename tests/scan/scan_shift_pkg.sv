// Scan shift helpers

package scan_shift_pkg;

  localparam int MAX_CHAINS = 40;

  typedef enum int {
    TOGGLE,
    WALKING,
    RANDOM
  } pattern_kind;

  typedef struct {
    bit present;
    int length;
    int inversions;
    int cells;
  } chain_entry;

  // Read the chain listing of one netlist
  // A header line gives the chain's port index, length and inversions, and
  // one line per scan cell follows it. Returns the number of chains read, or
  // -1 when the file can't be read or a header does not parse.
  function automatic int read_listing(string path, ref chain_entry chains[MAX_CHAINS]);
    int file;
    string line;
    string scan_in_name;
    string scan_out_name;
    int port;
    int length;
    int inversions;
    int current = -1;
    int count = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("listing: can't open %s", path);
      return -1;
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %s %d %d", port, scan_in_name, scan_out_name, length, inversions) != 5
            || port < 0 || port >= MAX_CHAINS || length < 1) begin
          $display("listing: %s: can't read '%s'", path, line);
          $fclose(file);
          return -1;
        end
        chains[port].present = 1'b1;
        chains[port].length = length;
        chains[port].inversions = inversions;
        chains[port].cells = 0;
        current = port;
        count++;
      end else if (current >= 0) begin
        chains[current].cells++;
      end
    end

    $fclose(file);
    return count;
  endfunction

  // Give bit index of a chain's pattern
  // The walking one recurs every 64 bits at an offset of its own for each
  // chain, so a bit that turns up in another chain is caught too. The random
  // pattern is a hash of the index, so it needs no state between calls.
  function automatic logic pattern_bit(pattern_kind kind, int chain, int index, int seed);
    logic [31:0] hash;

    case (kind)
      TOGGLE: return logic'((index + chain) % 2);
      WALKING: return logic'(index % 64 == (chain * 7) % 64);
      default: begin
        hash = (32'(index) + 32'h9E37_79B9 * 32'(seed + 1)) * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 13) ^ (32'(chain) * 32'hC2B2_AE35);
        hash = hash * 32'h27D4_EB2F;
        return hash[27];
      end
    endcase
  endfunction

  // Find the delay and polarity that explain what came out of a chain
  // Tries every length within SPAN of the listed one and both polarities,
  // and returns the first that agrees every known bit, or 0 for none.
  localparam int SPAN = 32;

  function automatic bit measure_chain(ref logic sent [$], ref logic seen [$], input int listed,
                                       output int length, output logic inverted);
    bit agrees;

    for (int delay = listed - SPAN; delay <= listed + SPAN; delay++) begin
      if (delay < 1 || delay + 64 > seen.size()) begin
        continue;
      end
      for (int polarity = 0; polarity < 2; polarity++) begin
        agrees = 1'b1;
        for (int position = delay; position < seen.size() && agrees; position++) begin
          if (seen[position] !== (sent[position - delay] ^ logic'(polarity))) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          length = delay;
          inverted = logic'(polarity);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe(int length, logic inverted);
    if (length < 0) begin
      return "none";
    end
    return $sformatf("%0d %s", length, inverted ? "inverting" : "not inverting");
  endfunction

endpackage
