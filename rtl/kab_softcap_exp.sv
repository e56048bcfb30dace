// P = exp(x) as 2^n · 2^f with f by segmented quadratic interpolation, in four stages
//
// The first stage multiplies x by log2 e, so that the integer part of the
// product is the exponent n and its fraction selects one of 32 segments of
// 2^f. The next stages read the segment's coefficients and square the
// offset, form the two terms, and add them. The last stage also rounds
// 2^n · 2^f to the BF16 value of P.
module kab_softcap_exp (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [3:0]         stage_valid,
  input  logic signed [38:0] in_x,
  output logic signed [15:0] out_n,
  output logic [18:0]        out_e,
  output logic [15:0]        out_p
);

  // log2 e rounded to 26 fraction bits
  localparam logic signed [27:0] LOG2E = 28'sh5C551D9;

  // base-2 argument in units of 2^-20
  logic signed [65:0] product;

  assign product = 66'(in_x) * 66'(LOG2E);

  logic signed [35:0] base_y;
  logic               base_clk;

  kab_clock_gate u_base_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base_y <= product[65:30];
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
  logic signed [15:0] lookup_n;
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
    lookup_n <= base_y[35:20];
  end

  // linear and quadratic terms
  logic [32:0] linear;
  logic [23:0] quadratic;

  assign linear = lookup_c1 * lookup_offset;
  assign quadratic = lookup_c2 * lookup_square;

  logic [23:0]        term_c0;
  logic [17:0]        term_linear;
  logic [11:0]        term_quadratic;
  logic signed [15:0] term_n;
  logic               term_clk;

  kab_clock_gate u_term_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_c0 <= lookup_c0;
    term_linear <= linear[32:15];
    term_quadratic <= quadratic[23:12];
    term_n <= lookup_n;
  end

  // sum, clamp and round P
  logic [24:0] sum;
  logic [18:0] significand;
  logic [15:0] p;

  assign sum = {1'b0, term_c0} + {7'd0, term_linear} + {13'd0, term_quadratic};

  always_comb begin
    if (sum[24:22] == 3'd0) begin
      significand = 19'h40000;
    end else if (sum[24:23] != 2'd0) begin
      significand = 19'h7FFFF;
    end else begin
      significand = sum[22:4];
    end
  end

  kab_bf16_round #(
    .BITS(19),
    .LEAD_LOW(18),
    .EXP_BITS(17)
  ) u_round (
    .sign(1'b0),
    .magnitude(significand),
    .exponent(17'(term_n) - 17'sd18),
    .result(p)
  );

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
    out_p <= p;
  end

endmodule
