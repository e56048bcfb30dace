// Scaled difference (dP − D)·scale from normalized significands, over two stages
//
// The first stage multiplies the significand of dP − D by that of scale in
// two halves and sums the exponents, the second adds the halves and keeps the
// top 18 bits. Signs, zeros and the causal mask are merged here as well.
module kab_softcap_scaled_difference (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [1:0]        stage_valid,
  input  logic [23:0]       in_difference,
  input  logic signed [9:0] in_difference_exponent,
  input  logic              in_difference_sign,
  input  logic              in_difference_zero,
  input  logic [23:0]       in_scale,
  input  logic [7:0]        in_scale_exponent,
  input  logic              in_scale_sign,
  input  logic              in_masked,
  output logic [17:0]       out_product,
  output logic signed [9:0] out_exponent,
  output logic              out_sign,
  output logic              out_zero,
  output logic              out_masked
);

  // product halves
  // The exponent of dS, less n and the slope's lead, is e_diff + e_scale - 127,
  // and the final rounder takes its product in units of 2^-34, hence the 161.
  logic [35:0]       high_product;
  logic [35:0]       low_product;
  logic signed [9:0] product_exponent;
  logic              product_sign;
  logic              product_zero;
  logic              product_masked;
  logic              product_clk;

  kab_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_product <= in_difference * in_scale[23:12];
    low_product <= in_difference * in_scale[11:0];
    product_exponent <= in_difference_exponent + $signed({2'd0, in_scale_exponent}) - 10'sd161;
    product_sign <= in_difference_sign ^ in_scale_sign;
    product_zero <= in_difference_zero || !in_scale[23] || in_masked;
    product_masked <= in_masked;
  end

  // sum and truncate
  logic [47:0] sum;

  assign sum = {high_product, 12'd0} + {12'd0, low_product};

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_product <= sum[47:30];
    out_exponent <= product_exponent;
    out_sign <= product_sign;
    out_zero <= product_zero;
    out_masked <= product_masked;
  end

endmodule
