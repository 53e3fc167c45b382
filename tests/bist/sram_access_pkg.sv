// SRAM access records

package sram_access_pkg;

  class sram_record;
    string path;
    int depth;
    bit faulty;
    int writes = 0;
    int reads = 0;
    int unknown = 0;
    bit written [];
    bit read [];
    longint first_access = -1;
    longint last_access = -1;

    function new(string path, int depth, bit faulty);
      this.path = path;
      this.depth = depth;
      this.faulty = faulty;
      written = new[depth];
      read = new[depth];
    endfunction

    // Count one enabled edge of the SRAM clock
    function void note(logic chip_enable, logic write_enable, logic [7:0] address, longint now);
      if ($isunknown(chip_enable) || $isunknown(write_enable) || $isunknown(address) || address >= depth) begin
        unknown++;
        return;
      end
      if (first_access < 0)
        first_access = now;
      last_access = now;
      if (write_enable) begin
        writes++;
        written[address] = 1'b1;
      end else begin
        reads++;
        read[address] = 1'b1;
      end
    endfunction

    function int count_set(bit flags []);
      int total = 0;
      foreach (flags[i])
        total += flags[i];
      return total;
    endfunction

    function int words_written();
      return count_set(written);
    endfunction

    function int words_read();
      return count_set(read);
    endfunction
  endclass

  sram_record records [string];
  bit counting = 1'b0;
  longint core_cycle = 0;

  function automatic sram_record enroll(string path, int depth, bit faulty);
    sram_record record = new(path, depth, faulty);
    records[path] = record;
    return record;
  endfunction

endpackage
