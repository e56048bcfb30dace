// Product of two BF16 elements, with the significand product in carry-save form
//
// The eight partial products of the two significands, hidden ones included,
// go through four levels of full adders to a sum row and a carry row, whose
// add is left to the next stage. The exponent sum uses a conditional-sum
// adder, because a plain 8-bit add came out of synthesis as a ripple.
module kab_bf16_product (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        nonzero,
  output logic        negative,
  output logic [8:0]  exponent_sum,
  output logic [15:0] sum_row,
  output logic [15:0] carry_row
);

  // One level of full adders gives a sum row and a carry row one place up.
  // The product is below 2^16, so the carry out of bit 15 is dropped.
  function automatic logic [31:0] compress(logic [15:0] x, logic [15:0] y, logic [15:0] z);
    logic [14:0] majority;
    majority = (x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  // sign and exponent
  logic [8:0] sum;

  assign nonzero = (a[14:7] != 8'd0) && (b[14:7] != 8'd0);
  assign negative = nonzero && (a[15] ^ b[15]);

  kab_cond_sum_adder #(
    .WIDTH(9)
  ) u_exponent_adder (
    .a({1'b0, a[14:7]}),
    .b({1'b0, b[14:7]}),
    .sum(sum)
  );

  // Sums of nonzero products are at least 2, so a zero product given 0
  // never wins the slice maximum.
  assign exponent_sum = nonzero ? sum : 9'd0;

  // partial products
  logic [7:0]       significand_a;
  logic [7:0]       significand_b;
  logic [7:0][15:0] partial;

  assign significand_a = {1'b1, a[6:0]};
  assign significand_b = {1'b1, b[6:0]};

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = significand_b[i] ? (16'(significand_a) << i) : 16'd0;
  end

  // eight rows to two
  logic [31:0] level1_low;
  logic [31:0] level1_high;
  logic [31:0] level2_low;
  logic [31:0] level2_high;
  logic [31:0] level3;
  logic [31:0] level4;

  assign level1_low = compress(partial[0], partial[1], partial[2]);
  assign level1_high = compress(partial[3], partial[4], partial[5]);
  assign level2_low = compress(level1_low[15:0], level1_low[31:16], level1_high[15:0]);
  assign level2_high = compress(level1_high[31:16], partial[6], partial[7]);
  assign level3 = compress(level2_low[15:0], level2_low[31:16], level2_high[15:0]);
  assign level4 = compress(level3[15:0], level3[31:16], level2_high[31:16]);

  assign sum_row = level4[15:0];
  assign carry_row = level4[31:16];

endmodule
