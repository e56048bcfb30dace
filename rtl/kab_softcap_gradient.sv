// Gradient dS = P·(dP − D)·(1 − t²)·scale from its normalized factors, over four stages
//
// We multiply the significand of P by that of dP − D in two halves, add the
// halves and keep 18 bits, multiply by the slope factor, and round the
// product to BF16 with the exponents summed beside it.
module kab_softcap_gradient (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [3:0]         stage_valid,
  input  logic [18:0]        in_e,
  input  logic signed [15:0] in_n,
  input  logic [23:0]        in_difference,
  input  logic signed [9:0]  in_exponent,
  input  logic [17:0]        in_slope,
  input  logic               in_sign,
  input  logic               in_zero,
  output logic [15:0]        out_ds
);

  // product halves and exponent
  logic [30:0]        high_product;
  logic [30:0]        low_product;
  logic signed [16:0] product_exponent;
  logic [17:0]        product_slope;
  logic               product_sign;
  logic               product_zero;
  logic               product_clk;

  kab_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_product <= in_e * in_difference[23:12];
    low_product <= in_e * in_difference[11:0];
    product_exponent <= 17'(in_n) + 17'(in_exponent);
    product_slope <= in_slope;
    product_sign <= in_sign;
    product_zero <= in_zero;
  end

  // first factor
  logic [42:0] factor_sum;

  assign factor_sum = {high_product, 12'd0} + {12'd0, low_product};

  logic [17:0]        factor;
  logic signed [16:0] factor_exponent;
  logic [17:0]        factor_slope;
  logic               factor_sign;
  logic               factor_zero;
  logic               factor_clk;

  kab_clock_gate u_factor_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor <= factor_sum[42:25];
    factor_exponent <= product_exponent;
    factor_slope <= product_slope;
    factor_sign <= product_sign;
    factor_zero <= product_zero;
  end

  // final product
  logic [35:0]        final_product;
  logic signed [16:0] final_exponent;
  logic               final_sign;
  logic               final_zero;
  logic               final_clk;

  kab_clock_gate u_final_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_product <= factor * factor_slope;
    final_exponent <= factor_exponent;
    final_sign <= factor_sign;
    final_zero <= factor_zero;
  end

  // round to BF16
  logic [15:0] rounded;

  kab_bf16_round #(
    .BITS(36),
    .LEAD_LOW(32),
    .EXP_BITS(17)
  ) u_round (
    .sign(final_sign),
    .magnitude(final_product),
    .exponent(final_exponent),
    .result(rounded)
  );

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_ds <= final_zero ? 16'd0 : rounded;
  end

endmodule
