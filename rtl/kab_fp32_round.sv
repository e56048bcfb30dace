// Accumulator value to FP32, rounded to nearest even in two stages
//
// The first stage takes the magnitude of the two's complement value and
// counts its leading zeros. The second normalizes, rounds the 24 kept bits
// on the guard and sticky bits, and writes zero below 2^-126 and infinity at
// 2^128 or above, both with the value's sign. An empty key or a zero value
// gives +0.
module kab_fp32_round #(
  parameter int ACC_BITS = 40
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic                in_live,
  input  logic [ACC_BITS-1:0] in_value,
  input  logic [8:0]          in_exponent,
  output logic                out_valid,
  output logic [31:0]         out_value
);

  // The value stands for in_value x 2^(in_exponent - 284). With its leading
  // one at bit p = ACC_BITS - 1 - lead, the FP32 exponent field is
  // in_exponent + p - 157.
  localparam int EXPONENT_OFFSET = 157 - (ACC_BITS - 1);

  // magnitude and leading zeros
  logic                        negative;
  logic                        is_zero;
  logic [ACC_BITS-1:0]         magnitude;
  logic [5:0]                  lead;

  assign negative = in_value[ACC_BITS-1];
  assign is_zero = !in_live || (in_value == '0);
  assign magnitude = negative ? -in_value : in_value;

  always_comb begin
    lead = 6'd0;
    for (int i = 0; i < ACC_BITS; i++) begin
      if (magnitude[i]) begin
        lead = 6'(ACC_BITS - 1 - i);
      end
    end
  end

  // first stage register
  logic                mid_valid;
  logic                mid_negative;
  logic                mid_zero;
  logic [ACC_BITS-1:0] mid_magnitude;
  logic [5:0]          mid_lead;
  logic [8:0]          mid_exponent;
  logic                mid_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  kab_clock_gate u_mid_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_negative <= negative;
    mid_zero <= is_zero;
    mid_magnitude <= magnitude;
    mid_lead <= lead;
    mid_exponent <= in_exponent;
  end

  // normalize and round
  logic [ACC_BITS-2:0] below_lead;
  logic [22:0]         fraction;
  logic                guard;
  logic                sticky;
  logic                round_up;
  logic                round_carry;
  logic [22:0]         rounded;
  logic signed [10:0]  biased;
  logic [31:0]         result;

  // The leading one is dropped by the shift, so a carry out of the rounded
  // fraction means the significand became 2.0 and the exponent moves up.
  assign below_lead = (ACC_BITS-1)'(mid_magnitude << mid_lead);
  assign fraction = below_lead[ACC_BITS-2 -: 23];
  assign guard = below_lead[ACC_BITS-25];
  assign sticky = |below_lead[ACC_BITS-26:0];
  assign round_up = guard && (sticky || fraction[0]);
  assign {round_carry, rounded} = {1'b0, fraction} + 24'(round_up);
  assign biased = 11'(mid_exponent) - 11'(mid_lead) - 11'(EXPONENT_OFFSET) + 11'(round_carry);

  always_comb begin
    if (mid_zero) begin
      result = 32'd0;
    end else if (biased <= 11'sd0) begin
      result = {mid_negative, 31'd0};
    end else if (biased >= 11'sd255) begin
      result = {mid_negative, 8'hFF, 23'd0};
    end else begin
      result = {mid_negative, biased[7:0], rounded};
    end
  end

  // output register
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mid_valid;
    end
  end

  kab_clock_gate u_out_gate (
    .clk(clk),
    .enable(mid_valid),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_value <= result;
  end

endmodule
