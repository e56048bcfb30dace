// Shift pattern and chain length search for the scan shift benches
package scan_check_pkg;

  localparam int MARKER = 8;
  localparam int MAX_LENGTH = 1500;

  // eight ones, then 0011 repeated, which never holds a run of more than two
  function automatic logic pattern_bit(int cycle);
    if (cycle < MARKER) return 1'b1;
    return ((cycle - MARKER) % 4) >= 2;
  endfunction

  // Every flop of a chain drives QN, so a chain of n flops returns the
  // pattern n cycles late, inverted when n is odd. The first cycle in which
  // the marker appears with that polarity gives n.
  function automatic int chain_length(logic seen [], output string problem);
    int length;
    logic flip;
    bit found;

    problem = "";
    length = -1;
    found = 1'b0;
    for (int start = 1; start + MARKER + 4 <= seen.size() && !found; start++) begin
      flip = start[0];
      found = 1'b1;
      for (int i = 0; i < MARKER + 4; i++) begin
        if (seen[start + i] !== (pattern_bit(i) ^ flip)) begin
          found = 1'b0;
          break;
        end
      end
      if (found) length = start;
    end
    if (!found) begin
      problem = $sformatf("no marker in %0d cycles", seen.size());
      return -1;
    end

    flip = length[0];
    for (int cycle = length; cycle < seen.size(); cycle++) begin
      if (seen[cycle] !== (pattern_bit(cycle - length) ^ flip)) begin
        problem = $sformatf("cycle %0d gives %b where %b is due", cycle, seen[cycle],
                            pattern_bit(cycle - length) ^ flip);
        return length;
      end
    end
    if (length > MAX_LENGTH) problem = $sformatf("longer than %0d flops", MAX_LENGTH);
    return length;
  endfunction

endpackage
