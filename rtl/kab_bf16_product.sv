// Exact product of two BF16 elements, zero when either exponent field is 0
module kab_bf16_product (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        nonzero,
  output logic        negative,
  output logic [15:0] magnitude,
  output logic [8:0]  exponent_sum
);

  logic [7:0] significand_a;
  logic [7:0] significand_b;

  assign significand_a = {1'b1, a[6:0]};
  assign significand_b = {1'b1, b[6:0]};

  assign nonzero = (a[14:7] != 8'd0) && (b[14:7] != 8'd0);
  assign negative = nonzero && (a[15] ^ b[15]);
  assign magnitude = significand_a * significand_b;
  assign exponent_sum = {1'b0, a[14:7]} + {1'b0, b[14:7]};

endmodule
