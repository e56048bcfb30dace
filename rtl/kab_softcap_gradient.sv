// Gradient dS and the BF16 value of P, over the last six stages
//
// We multiply the scaled difference by the slope, then by the significand of
// exp(x), each time in two halves with the sum in the following stage, and
// round the product to BF16 with the exponents summed beside it. P is rounded
// from 2^n · 2^f on the way, and the last stage applies zeros and the causal
// mask to both results.
module kab_softcap_gradient (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [5:0]         stage_valid,
  input  logic [17:0]        in_scaled,
  input  logic signed [9:0]  in_exponent,
  input  logic               in_sign,
  input  logic               in_zero,
  input  logic               in_masked,
  input  logic [15:0]        in_slope,
  input  logic [4:0]         in_slope_lead,
  input  logic [18:0]        in_e,
  input  logic signed [10:0] in_n,
  output logic [15:0]        out_p,
  output logic [15:0]        out_ds
);

  // times the slope, halves
  logic [25:0]       slope_high;
  logic [25:0]       slope_low;
  logic signed [9:0] slope_exponent;
  logic              slope_sign;
  logic              slope_zero;
  logic              slope_masked;
  logic              slope_clk;

  kab_clock_gate u_slope_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    slope_high <= in_scaled * in_slope[15:8];
    slope_low <= in_scaled * in_slope[7:0];
    slope_exponent <= in_exponent - $signed({5'd0, in_slope_lead});
    slope_sign <= in_sign;
    slope_zero <= in_zero;
    slope_masked <= in_masked;
  end

  // times the slope, sum
  logic [33:0] slope_sum;

  assign slope_sum = {slope_high, 8'd0} + {8'd0, slope_low};

  logic [18:0]       weight;
  logic signed [9:0] weight_exponent;
  logic              weight_sign;
  logic              weight_zero;
  logic              weight_masked;
  logic              weight_clk;

  kab_clock_gate u_weight_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= slope_sum[33:15];
    weight_exponent <= slope_exponent;
    weight_sign <= slope_sign;
    weight_zero <= slope_zero;
    weight_masked <= slope_masked;
  end

  // times P, halves, and P rounded
  logic [15:0] p_rounded;

  kab_bf16_round #(
    .BITS(19),
    .LEAD_LOW(18),
    .EXP_BITS(12)
  ) u_p_round (
    .sign(1'b0),
    .magnitude(in_e),
    .exponent(12'(in_n) - 12'sd18),
    .result(p_rounded)
  );

  logic [28:0]        p_high;
  logic [27:0]        p_low;
  logic signed [11:0] p_exponent;
  logic [15:0]        p_value;
  logic               p_sign;
  logic               p_zero;
  logic               p_masked;
  logic               p_clk;

  kab_clock_gate u_p_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_high <= in_e * weight[18:9];
    p_low <= in_e * weight[8:0];
    p_exponent <= 12'(in_n) + 12'(weight_exponent);
    p_value <= p_rounded;
    p_sign <= weight_sign;
    p_zero <= weight_zero;
    p_masked <= weight_masked;
  end

  // times P, sum
  logic [37:0]        product;
  logic signed [11:0] product_exponent;
  logic [15:0]        product_p;
  logic               product_sign;
  logic               product_zero;
  logic               product_masked;
  logic               product_clk;

  kab_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {p_high, 9'd0} + {10'd0, p_low};
    product_exponent <= p_exponent;
    product_p <= p_value;
    product_sign <= p_sign;
    product_zero <= p_zero;
    product_masked <= p_masked;
  end

  // round to BF16
  logic [15:0] rounded;

  kab_bf16_round #(
    .BITS(38),
    .LEAD_LOW(34),
    .EXP_BITS(12)
  ) u_round (
    .sign(product_sign),
    .magnitude(product),
    .exponent(product_exponent),
    .result(rounded)
  );

  logic [15:0] round_ds;
  logic [15:0] round_p;
  logic        round_zero;
  logic        round_masked;
  logic        round_clk;

  kab_clock_gate u_round_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(test_enable),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_ds <= rounded;
    round_p <= product_p;
    round_zero <= product_zero;
    round_masked <= product_masked;
  end

  // zeros and mask
  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_ds <= round_zero ? 16'd0 : round_ds;
    out_p <= round_masked ? 16'd0 : round_p;
  end

endmodule
