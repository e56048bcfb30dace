// Sign, exponent sum and zero test of the product of two BF16 elements
module kab_bf16_product (
  input  logic       sign_a,
  input  logic [7:0] exponent_a,
  input  logic       sign_b,
  input  logic [7:0] exponent_b,
  output logic       nonzero,
  output logic       negative,
  output logic [8:0] exponent_sum
);

  assign nonzero = (exponent_a != 8'd0) && (exponent_b != 8'd0);
  assign negative = nonzero && (sign_a ^ sign_b);

  // Sums of nonzero products are at least 2, so a zero product given 0
  // never wins the slice maximum.
  assign exponent_sum = nonzero ? ({1'b0, exponent_a} + {1'b0, exponent_b}) : 9'd0;

endmodule
