// Soft-cap unit: t = tanh(k·S), P = exp(c·t − L), dS = P·(dP − D)·(1 − t²)·scale
//
// One score enters every cycle that in_valid is high and its pair leaves
// exactly SOFTCAP_LATENCY cycles later, with no stall. The main path runs
// u = k·S, tanh, c·t − L and exp in fixed point, while the difference
// dP − D and the slope (1 − t²)·scale are normalized beside it, and the
// gradient stages multiply them into dS. Every operand travels with its
// score, so a row or job change never reaches a score already inside.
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
    .STAGES(9)
  ) u_scale_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[8:0]),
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
  logic signed [38:0] x;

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

  // P = exp(x)
  logic signed [15:0] n;
  logic [18:0]        e;
  logic [15:0]        p;

  kab_softcap_exp u_exp (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[10:7]),
    .in_x(x),
    .out_n(n),
    .out_e(e),
    .out_p(p)
  );

  // (1 − t²)·scale
  logic [17:0] slope;
  logic [4:0]  slope_lead;

  kab_softcap_slope u_slope (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[9:5]),
    .in_t(t),
    .in_scale(scale_significand),
    .out_slope(slope),
    .out_lead(slope_lead)
  );

  // dP − D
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

  logic [23:0]       late_difference;
  logic signed [9:0] late_difference_exponent;
  logic              late_difference_sign;
  logic              late_difference_zero;

  kab_softcap_delay #(
    .WIDTH(36),
    .STAGES(6)
  ) u_difference_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[9:4]),
    .in_data({difference, difference_exponent, difference_sign, difference_zero}),
    .out_data({late_difference, late_difference_exponent, late_difference_sign, late_difference_zero})
  );

  logic [7:0] late_scale_exponent;
  logic       late_scale_sign;
  logic       late_scale_zero;
  logic       late_masked;

  kab_softcap_delay #(
    .WIDTH(11),
    .STAGES(1)
  ) u_scale_tail_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[9:9]),
    .in_data({scale_exponent, scale_sign, !scale_significand[23], scale_masked}),
    .out_data({late_scale_exponent, late_scale_sign, late_scale_zero, late_masked})
  );

  // gradient operands
  // The exponent of dS, less n, is e_diff − lead + e_scale − 127, and the
  // rounder takes the product in units of 2^-32, hence the 159.
  logic [23:0]       gradient_difference;
  logic signed [9:0] gradient_exponent;
  logic [17:0]       gradient_slope;
  logic              gradient_sign;
  logic              gradient_zero;
  logic              gradient_masked;
  logic              gradient_clk;

  kab_clock_gate u_gradient_gate (
    .clk(clk),
    .enable(valid[10]),
    .test_enable(test_enable),
    .gated_clk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_difference <= late_difference;
    gradient_exponent <= late_difference_exponent - 10'(slope_lead) + $signed({2'd0, late_scale_exponent}) - 10'sd159;
    gradient_slope <= slope;
    gradient_sign <= late_difference_sign ^ late_scale_sign;
    gradient_zero <= late_difference_zero || late_scale_zero || late_masked;
    gradient_masked <= late_masked;
  end

  // dS
  kab_softcap_gradient u_gradient (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[14:11]),
    .in_e(e),
    .in_n(n),
    .in_difference(gradient_difference),
    .in_exponent(gradient_exponent),
    .in_slope(gradient_slope),
    .in_sign(gradient_sign),
    .in_zero(gradient_zero),
    .out_ds(out_ds)
  );

  // P and the mask
  logic [15:0] final_p;
  logic        final_masked;

  kab_softcap_delay #(
    .WIDTH(17),
    .STAGES(3)
  ) u_probability_delay (
    .clk(clk),
    .test_enable(test_enable),
    .stage_valid(valid[13:11]),
    .in_data({p, gradient_masked}),
    .out_data({final_p, final_masked})
  );

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(valid[14]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_p <= final_masked ? 16'd0 : final_p;
  end

endmodule
