// Exponent argument x = c·t − L in one fused step, over two stages
//
// The first stage multiplies the fixed-point cap by |t| in two halves. The
// second adds the halves with the sign of t, subtracts L and drops the bits
// below 2^-24 only once, so that the result is exact up to that truncation.
// x is clamped to [−512, 512), beyond which P and dS no longer change.
module kab_softcap_exponent (
  input  logic               clk,
  input  logic               test_enable,
  input  logic [1:0]         stage_valid,
  input  logic [23:0]        in_t,
  input  logic               in_sign,
  input  logic [31:0]        in_c,
  input  logic signed [37:0] in_l,
  output logic signed [33:0] out_x
);

  // product halves
  logic [39:0]        high_product;
  logic [39:0]        low_product;
  logic               product_sign;
  logic signed [37:0] product_l;
  logic               product_clk;

  kab_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    high_product <= in_c[31:16] * in_t;
    low_product <= in_c[15:0] * in_t;
    product_sign <= in_sign;
    product_l <= in_l;
  end

  // signed sum less L
  // A negative t is applied by inverting both halves and adding 2, which
  // keeps the negation inside the one carry-propagate add.
  logic [58:0] high_term;
  logic [58:0] low_term;
  logic [58:0] negate_carry;
  logic [58:0] l_term;
  logic [58:0] sum;

  assign high_term = {3'd0, high_product, 16'd0} ^ {59{product_sign}};
  assign low_term = {19'd0, low_product} ^ {59{product_sign}};
  assign negate_carry = {57'd0, product_sign, 1'b0};
  assign l_term = {product_l[37], product_l, 20'd0};
  assign sum = high_term + low_term + negate_carry - l_term;

  logic [5:0] top_bits;
  logic       outside;

  assign top_bits = sum[58:53];
  assign outside = (top_bits != 6'd0) && (top_bits != 6'h3F);

  logic sum_clk;

  kab_clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (outside) begin
      out_x <= {sum[58], {33{!sum[58]}}};
    end else begin
      out_x <= $signed(sum[53:20]);
    end
  end

endmodule
