// Scaled score u = k·S as a saturated fixed-point magnitude, in two stages
//
// The first stage forms the exact significand product as two halves and
// works out how far it must shift, the second adds the halves and shifts the
// sum into units of 2^-26. Magnitudes at or above 16 saturate to all ones.
module kab_softcap_argument (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [1:0]  stage_valid,
  input  logic [31:0] in_k,
  input  logic [31:0] in_s,
  output logic [29:0] out_u,
  output logic        out_sign
);

  // significand halves and shift
  logic [23:0] significand_k;
  logic [23:0] significand_s;
  logic [8:0]  exponent_sum;
  logic [9:0]  shift;
  logic        operand_zero;

  assign significand_k = {1'b1, in_k[22:0]};
  assign significand_s = {1'b1, in_s[22:0]};
  assign exponent_sum = {1'b0, in_k[30:23]} + {1'b0, in_s[30:23]};
  assign operand_zero = (in_k[30:23] == 8'd0) || (in_s[30:23] == 8'd0);

  // The product stands for M x 2^(exponent_sum - 300), so U = M >> (274 - exponent_sum).
  // A shift of 16 or less always saturates and one of 48 or more always gives zero.
  assign shift = 10'd274 - {1'b0, exponent_sum};

  logic [35:0] high_product;
  logic [35:0] low_product;
  logic [4:0]  first_shift;
  logic        first_saturate;
  logic        first_zero;
  logic        first_sign;
  logic        first_clk;

  kab_clock_gate u_first_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    high_product <= significand_s * significand_k[23:12];
    low_product <= significand_s * significand_k[11:0];
    first_shift <= 5'(shift - 10'd17);
    first_saturate <= !operand_zero && ($signed(shift) <= 10'sd16);
    first_zero <= operand_zero || ($signed(shift) >= 10'sd48);
    first_sign <= in_k[31] ^ in_s[31];
  end

  // sum, shift and saturate
  logic [47:0] product;
  logic [30:0] shifted;

  assign product = {high_product, 12'd0} + {12'd0, low_product};
  assign shifted = 31'(product >> (6'(first_shift) + 6'd17));

  logic second_clk;

  kab_clock_gate u_second_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (first_zero) begin
      out_u <= 30'd0;
    end else if (first_saturate || shifted[30]) begin
      out_u <= '1;
    end else begin
      out_u <= shifted[29:0];
    end
    out_sign <= first_sign;
  end

endmodule
