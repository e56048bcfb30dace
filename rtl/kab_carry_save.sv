// Reduction of several rows to a sum row and a carry row by full adders
module kab_carry_save #(
  parameter int ROWS = 3,
  parameter int BITS = 8
) (
  input  logic [ROWS-1:0][BITS-1:0] in_rows,
  output logic [BITS-1:0]           out_sum,
  output logic [BITS-1:0]           out_carry
);

  // Each level turns every group of three rows into two and passes the rest on.
  function automatic int rows_after(int rows, int levels);
    int remaining = rows;
    for (int i = 0; i < levels; i++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(int rows);
    int levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [ROWS-1:0][BITS-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = in_rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [BITS-1:0] a;
      logic [BITS-1:0] b;
      logic [BITS-1:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = {(a[BITS-2:0] & b[BITS-2:0]) | (a[BITS-2:0] & c[BITS-2:0])
                                               | (b[BITS-2:0] & c[BITS-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = IN_ROWS - GROUPS; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign out_sum = level_rows[LEVELS][0];
  assign out_carry = (ROWS > 1) ? level_rows[LEVELS][1] : '0;

endmodule
