// Difference dP − D, exact within a 32-bit window and normalized, over four stages
//
// The operand with the larger exponent sets the window, and the other is
// shifted into it with the bits below dropped. We then add with both signs,
// take the magnitude and its leading one, and normalize to a 24-bit
// significand with its exponent.
module kab_softcap_difference (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [3:0]        stage_valid,
  input  logic [31:0]       in_dp,
  input  logic [31:0]       in_d,
  output logic [23:0]       out_significand,
  output logic signed [9:0] out_exponent,
  output logic              out_sign,
  output logic              out_zero
);

  // order and align
  logic [23:0] significand_dp;
  logic [23:0] significand_d;
  logic        swap;
  logic [7:0]  distance;
  logic [31:0] small_window;

  assign significand_dp = (in_dp[30:23] == 8'd0) ? 24'd0 : {1'b1, in_dp[22:0]};
  assign significand_d = (in_d[30:23] == 8'd0) ? 24'd0 : {1'b1, in_d[22:0]};
  assign swap = (in_d[30:23] != 8'd0) && ((in_dp[30:23] == 8'd0) || (in_d[30:23] > in_dp[30:23]));
  assign distance = swap ? in_d[30:23] - in_dp[30:23] : in_dp[30:23] - in_d[30:23];
  assign small_window = (distance >= 8'd32) ? 32'd0 : {swap ? significand_dp : significand_d, 8'd0} >> distance;

  logic [23:0] align_large;
  logic        align_large_sign;
  logic [31:0] align_small;
  logic        align_small_sign;
  logic [7:0]  align_top;
  logic        align_clk;

  kab_clock_gate u_align_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  // D enters the sum negated, so its sign is inverted here.
  always_ff @(posedge align_clk) begin
    align_large <= swap ? significand_d : significand_dp;
    align_large_sign <= swap ? !in_d[31] : in_dp[31];
    align_small <= small_window;
    align_small_sign <= swap ? in_dp[31] : !in_d[31];
    align_top <= swap ? in_d[30:23] : in_dp[30:23];
  end

  // signed sum
  logic signed [33:0] large_term;
  logic signed [33:0] small_term;

  assign large_term = align_large_sign ? -$signed({2'd0, align_large, 8'd0}) : $signed({2'd0, align_large, 8'd0});
  assign small_term = align_small_sign ? -$signed({2'd0, align_small}) : $signed({2'd0, align_small});

  logic signed [33:0] sum;
  logic [7:0]         sum_top;
  logic               sum_clk;

  kab_clock_gate u_sum_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= large_term + small_term;
    sum_top <= align_top;
  end

  // magnitude and leading one
  logic [32:0] magnitude;
  logic [5:0]  lead;

  assign magnitude = 33'(sum[33] ? -sum : sum);

  always_comb begin
    lead = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (magnitude[i]) begin
        lead = 6'(i);
      end
    end
  end

  logic [32:0] count_magnitude;
  logic [5:0]  count_lead;
  logic [7:0]  count_top;
  logic        count_sign;
  logic        count_zero;
  logic        count_clk;

  kab_clock_gate u_count_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_magnitude <= magnitude;
    count_lead <= lead;
    count_top <= sum_top;
    count_sign <= sum[33];
    count_zero <= (sum == 34'sd0);
  end

  // normalize
  logic [32:0] normalized;

  assign normalized = count_magnitude << (6'd32 - count_lead);

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    out_significand <= normalized[32:9];
    out_exponent <= $signed({2'd0, count_top}) - 10'sd158 + $signed({4'd0, count_lead});
    out_sign <= count_sign;
    out_zero <= count_zero;
  end

endmodule
