// Soft-cap unit: t = tanh(k·S), P = exp(c·t − L), dS = P·(dP − D)·(1 − t²)·scale
//
// One score enters every cycle that in_valid is high and its pair leaves
// exactly SOFTCAP_LATENCY cycles later, with no stall. The main path runs
// u = k·S, tanh, c·t − L and exp in fixed point, while (dP − D)·scale and
// the slope 1 − t² are normalized beside it, and the gradient stages
// multiply them into dS. Every operand travels with its score, so a row or
// job change never reaches a score already inside.
module kab_softcap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_s,
  input  logic [31:0] in_dp,
  input  logic [31:0] in_l,
  input  logic [31:0] in_d,
  input  logic [31:0] in_c,
  input  logic [31:0] in_k,
  input  logic [31:0] in_scale,
  input  logic [15:0] in_query_pos,
  input  logic [15:0] in_key_pos,
  input  logic        in_causal,
  output logic        out_valid,
  output logic [15:0] out_p,
  output logic [15:0] out_ds
);

  localparam int STAGES = 15;

  // valid chain
  // valid[i] is high while stage i holds a score, and enables stage i + 1.
  logic [STAGES:0] valid;

  assign valid[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end
  end

  assign out_valid = valid[STAGES];

  // cap and L in fixed point
  // c is held in units of 2^-20 below 2^12, and L in units of 2^-24 below 2^13.
  logic [23:0]        significand_c;
  logic [31:0]        c_fixed;
  logic [23:0]        significand_l;
  logic [36:0]        l_magnitude;
  logic signed [37:0] l_fixed;

  assign significand_c = (in_c[30:23] == 8'd0) ? 24'd0 : {1'b1, in_c[22:0]};
  assign c_fixed = (in_c[30:23] >= 8'd139) ? '1 : {significand_c, 8'd0} >> (8'd138 - in_c[30:23]);
  assign significand_l = (in_l[30:23] == 8'd0) ? 24'd0 : {1'b1, in_l[22:0]};
  assign l_magnitude = (in_l[30:23] >= 8'd140) ? '1 : {significand_l, 13'd0} >> (8'd139 - in_l[30:23]);
  assign l_fixed = in_l[31] ? -$signed({1'b0, l_magnitude}) : $signed({1'b0, l_magnitude});

  logic [31:0]        delayed_c;
  logic signed [37:0] delayed_l;

  kab_softcap_delay #(
    .WIDTH(70),
    .STAGES(5)
  ) u_constant_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[4:0]),
    .in_data({c_fixed, l_fixed}),
    .out_data({delayed_c, delayed_l})
  );

  // scale and mask
  logic [23:0] significand_scale;
  logic        masked;

  assign significand_scale = (in_scale[30:23] == 8'd0) ? 24'd0 : {1'b1, in_scale[22:0]};
  assign masked = in_causal && (in_key_pos > in_query_pos);

  logic [23:0] scale_significand;
  logic [7:0]  scale_exponent;
  logic        scale_sign;
  logic        scale_masked;

  kab_softcap_delay #(
    .WIDTH(34),
    .STAGES(4)
  ) u_scale_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[3:0]),
    .in_data({significand_scale, in_scale[30:23], in_scale[31], masked}),
    .out_data({scale_significand, scale_exponent, scale_sign, scale_masked})
  );

  // u = k·S
  logic [29:0] u;
  logic        u_sign;

  kab_softcap_argument u_argument (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[1:0]),
    .in_k(in_k),
    .in_s(in_s),
    .out_u(u),
    .out_sign(u_sign)
  );

  // t = tanh(u)
  logic [23:0] t;
  logic        t_sign;

  kab_softcap_tanh u_tanh (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[4:2]),
    .in_u(u),
    .in_sign(u_sign),
    .out_t(t),
    .out_sign(t_sign)
  );

  // x = c·t − L
  logic signed [33:0] x;

  kab_softcap_exponent u_exponent (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[6:5]),
    .in_t(t),
    .in_sign(t_sign),
    .in_c(delayed_c),
    .in_l(delayed_l),
    .out_x(x)
  );

  // exp(x) = 2^n · 2^f
  logic signed [10:0] n;
  logic [18:0]        e;

  kab_softcap_exp u_exp (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[10:7]),
    .in_x(x),
    .out_n(n),
    .out_e(e)
  );

  // 1 − t²
  logic [15:0] slope;
  logic [4:0]  slope_lead;

  kab_softcap_slope u_slope (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[8:5]),
    .in_t(t),
    .out_slope(slope),
    .out_lead(slope_lead)
  );

  // (dP − D)·scale
  logic [23:0]       difference;
  logic signed [9:0] difference_exponent;
  logic              difference_sign;
  logic              difference_zero;

  kab_softcap_difference u_difference (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[3:0]),
    .in_dp(in_dp),
    .in_d(in_d),
    .out_significand(difference),
    .out_exponent(difference_exponent),
    .out_sign(difference_sign),
    .out_zero(difference_zero)
  );

  logic [17:0]       scaled;
  logic signed [9:0] scaled_exponent;
  logic              scaled_sign;
  logic              scaled_zero;
  logic              scaled_masked;

  kab_softcap_scaled_difference u_scaled_difference (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[5:4]),
    .in_difference(difference),
    .in_difference_exponent(difference_exponent),
    .in_difference_sign(difference_sign),
    .in_difference_zero(difference_zero),
    .in_scale(scale_significand),
    .in_scale_exponent(scale_exponent),
    .in_scale_sign(scale_sign),
    .in_masked(scale_masked),
    .out_product(scaled),
    .out_exponent(scaled_exponent),
    .out_sign(scaled_sign),
    .out_zero(scaled_zero),
    .out_masked(scaled_masked)
  );

  logic [17:0]       late_scaled;
  logic signed [9:0] late_scaled_exponent;
  logic              late_scaled_sign;
  logic              late_scaled_zero;
  logic              late_scaled_masked;

  kab_softcap_delay #(
    .WIDTH(31),
    .STAGES(3)
  ) u_scaled_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[8:6]),
    .in_data({scaled, scaled_exponent, scaled_sign, scaled_zero, scaled_masked}),
    .out_data({late_scaled, late_scaled_exponent, late_scaled_sign, late_scaled_zero, late_scaled_masked})
  );

  // dS, and the mask on both results
  kab_softcap_gradient u_gradient (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[14:9]),
    .in_scaled(late_scaled),
    .in_exponent(late_scaled_exponent),
    .in_sign(late_scaled_sign),
    .in_zero(late_scaled_zero),
    .in_masked(late_scaled_masked),
    .in_slope(slope),
    .in_slope_lead(slope_lead),
    .in_e(e),
    .in_n(n),
    .out_p(out_p),
    .out_ds(out_ds)
  );

endmodule
