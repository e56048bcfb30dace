// exp(x) as 2^n · 2^f with 2^f by segmented quadratic interpolation, in four stages
//
// The first stage multiplies x by log2 e, so that the integer part of the
// product is the exponent n and its fraction selects one of 32 segments of
// 2^f. The next stages read the segment's coefficients and square the
// offset, form the terms, and add them exactly before one truncation.
module kab_softcap_exp (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [3:0]         stage_valid,
  input  logic signed [33:0] in_x,
  output logic signed [10:0] out_n,
  output logic [18:0]        out_e
);

  // base-2 argument in units of 2^-20
  // x is multiplied by log2 e rounded to 26 fraction bits (0x5C551D9), as the
  // sum of its eleven signed digits. A negative digit's row is inverted, and
  // the four ones that complete those negations form the last row.
  logic [60:0]       x_wide;
  logic [11:0][60:0] rows;
  logic [60:0]       row_sum;
  logic [60:0]       row_carry;
  logic [60:0]       product;

  assign x_wide = 61'(in_x);
  assign rows[0] = x_wide << 27;
  assign rows[1] = ~(x_wide << 25);
  assign rows[2] = ~(x_wide << 22);
  assign rows[3] = x_wide << 18;
  assign rows[4] = x_wide << 16;
  assign rows[5] = x_wide << 14;
  assign rows[6] = x_wide << 12;
  assign rows[7] = x_wide << 9;
  assign rows[8] = ~(x_wide << 5);
  assign rows[9] = ~(x_wide << 3);
  assign rows[10] = x_wide;
  assign rows[11] = 61'd4;

  // Full adders turn every group of three rows into two, level by level,
  // until a sum row and a carry row are left.
  function automatic int rows_after(int levels);
    int remaining = 12;
    for (int i = 0; i < levels; i++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  localparam int LEVELS = 5;

  logic [11:0][60:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [60:0] a;
      logic [60:0] b;
      logic [60:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = {(a[59:0] & b[59:0]) | (a[59:0] & c[59:0]) | (b[59:0] & c[59:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = IN_ROWS - GROUPS; row < 12; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign row_sum = level_rows[LEVELS][0];
  assign row_carry = level_rows[LEVELS][1];

  assign product = row_sum + row_carry;

  logic signed [30:0] base_y;
  logic               base_clk;

  kab_clock_gate u_base_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_y <= product[60:30];
  end

  // segment lookup and offset square
  logic [14:0] offset;
  logic [23:0] c0;
  logic [17:0] c1;
  logic [11:0] c2;
  logic [29:0] offset_square;

  assign offset = base_y[14:0];

  kab_exp_table u_table (
    .index(base_y[19:15]),
    .c0(c0),
    .c1(c1),
    .c2(c2)
  );

  assign offset_square = offset * offset;

  logic [23:0]        lookup_c0;
  logic [17:0]        lookup_c1;
  logic [11:0]        lookup_c2;
  logic [14:0]        lookup_offset;
  logic [11:0]        lookup_square;
  logic signed [10:0] lookup_n;
  logic               lookup_clk;

  kab_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_c0 <= c0;
    lookup_c1 <= c1;
    lookup_c2 <= c2;
    lookup_offset <= offset;
    lookup_square <= offset_square[29:18];
    lookup_n <= base_y[30:20];
  end

  // linear and quadratic terms
  logic [25:0] linear_high;
  logic [24:0] linear_low;
  logic [23:0] quadratic;

  assign linear_high = lookup_c1 * lookup_offset[14:7];
  assign linear_low = lookup_c1 * lookup_offset[6:0];
  assign quadratic = lookup_c2 * lookup_square;

  logic [23:0]        term_c0;
  logic [25:0]        term_linear_high;
  logic [24:0]        term_linear_low;
  logic [23:0]        term_quadratic;
  logic signed [10:0] term_n;
  logic               term_clk;

  kab_clock_gate u_term_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_c0 <= lookup_c0;
    term_linear_high <= linear_high;
    term_linear_low <= linear_low;
    term_quadratic <= quadratic;
    term_n <= lookup_n;
  end

  // sum and clamp
  // The sum is exact in units of 2^-37, and c0 carries the rounding half of
  // the truncation to units of 2^-18.
  logic [39:0] sum;
  logic [18:0] significand;

  assign sum = {1'b0, term_c0, 15'd0} + {7'd0, term_linear_high, 7'd0} + {15'd0, term_linear_low}
             + {13'd0, term_quadratic, 3'd0};

  always_comb begin
    if (sum[39:37] == 3'd0) begin
      significand = 19'h40000;
    end else if (sum[39:38] != 2'd0) begin
      significand = 19'h7FFFF;
    end else begin
      significand = sum[37:19];
    end
  end

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_n <= term_n;
    out_e <= significand;
  end

endmodule
