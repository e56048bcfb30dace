// Dot-product engine for S = Q·K or dP = dO·V
//
// Each cycle takes one slice of W BF16 pairs. We register the products in
// carry-save form, then added with their largest exponent, then every
// product aligned into the 32-bit window below that exponent, and the
// accumulator adds the slice sum in. After a key's last slice the value is
// rounded once to FP32 and leaves seven cycles after that slice came in.
module kab_dot_engine
  import kab_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_last,
  input  logic [W*16-1:0] in_a,
  input  logic [W*16-1:0] in_b,
  output logic            out_valid,
  output logic [31:0]     out_value
);

  localparam int SUM_BITS = 33 + $clog2(W);
  localparam int COUNT_BITS = $clog2(W + 1);
  localparam int ACC_BITS = 40;

  // operands in carry-save form
  logic [W-1:0]       nonzero;
  logic [W-1:0]       negative;
  logic [W-1:0][8:0]  exponent_sum;
  logic [W-1:0][15:0] sum_row;
  logic [W-1:0][15:0] carry_row;

  for (genvar j = 0; j < W; j++) begin : g_operand
    kab_bf16_product u_product (
      .a(in_a[16*j +: 16]),
      .b(in_b[16*j +: 16]),
      .nonzero(nonzero[j]),
      .negative(negative[j]),
      .exponent_sum(exponent_sum[j]),
      .sum_row(sum_row[j]),
      .carry_row(carry_row[j])
    );
  end

  // operand register
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [W-1:0]       operand_nonzero;
  logic [W-1:0]       operand_negative;
  logic [W-1:0][8:0]  operand_exponent;
  logic [W-1:0][15:0] operand_sum_row;
  logic [W-1:0][15:0] operand_carry_row;
  logic               operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_last <= in_last;
    end
  end

  kab_clock_gate u_operand_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_nonzero <= nonzero;
    operand_negative <= negative;
    operand_exponent <= exponent_sum;
    operand_sum_row <= sum_row;
    operand_carry_row <= carry_row;
  end

  // products and maximum exponent
  logic [W-1:0][15:0] magnitude;
  logic [8:0]         max_exponent;

  for (genvar j = 0; j < W; j++) begin : g_product
    kab_cond_sum_adder #(
      .WIDTH(16)
    ) u_adder (
      .a(operand_sum_row[j]),
      .b(operand_carry_row[j]),
      .sum(magnitude[j])
    );
  end

  kab_dot_max_exponent #(
    .COUNT(W)
  ) u_max_exponent (
    .exponent(operand_exponent),
    .maximum(max_exponent)
  );

  // product register
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [W-1:0]       product_nonzero;
  logic [W-1:0]       product_negative;
  logic [W-1:0][15:0] product_magnitude;
  logic [W-1:0][8:0]  product_exponent;
  logic [8:0]         product_max;
  logic               product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  kab_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_nonzero <= operand_nonzero;
    product_negative <= operand_negative;
    product_magnitude <= magnitude;
    product_exponent <= operand_exponent;
    product_max <= max_exponent;
  end

  // alignment
  logic [W-1:0][8:0]  distance;
  logic [W-1:0][31:0] aligned;
  logic [W-1:0][31:0] term;

  // A negative product enters the sum as its ones' complement, and the sum
  // adds the missing 1 for each, as in "32-Bit Unified Adder/Subtractor
  // Module", section "Architectural Mechanics & Exterior Two's Complement
  // Execution".
  for (genvar j = 0; j < W; j++) begin : g_align
    assign distance[j] = product_max - product_exponent[j];
    assign aligned[j] = (!product_nonzero[j] || distance[j] > 9'd31) ? 32'd0 : ({product_magnitude[j], 16'd0} >> distance[j][4:0]);
    assign term[j] = aligned[j] ^ {32{product_negative[j]}};
  end

  // The missing ones go in as one count, so the sum's low columns are no
  // taller than the others.
  logic [COUNT_BITS-1:0] negative_count;

  always_comb begin
    negative_count = '0;
    for (int j = 0; j < W; j++) begin
      negative_count = negative_count + COUNT_BITS'(product_negative[j]);
    end
  end

  // alignment register
  logic                  aligned_valid;
  logic                  aligned_first;
  logic                  aligned_last;
  logic                  aligned_empty;
  logic [W-1:0]          aligned_negative;
  logic [W-1:0][31:0]    aligned_term;
  logic [COUNT_BITS-1:0] aligned_count;
  logic [8:0]            aligned_max;
  logic                  aligned_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
      aligned_last <= 1'b0;
    end else begin
      aligned_valid <= product_valid;
      aligned_first <= product_first;
      aligned_last <= product_last;
    end
  end

  kab_clock_gate u_aligned_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_empty <= !(|product_nonzero);
    aligned_negative <= product_negative;
    aligned_term <= term;
    aligned_count <= negative_count;
    aligned_max <= product_max;
  end

  // slice sum
  logic [SUM_BITS-1:0] slice_sum;

  always_comb begin
    slice_sum = '0;
    for (int j = 0; j < W; j++) begin
      slice_sum = slice_sum + SUM_BITS'($signed({aligned_negative[j], aligned_term[j]}));
    end
    slice_sum = slice_sum + SUM_BITS'(aligned_count);
  end

  // accumulator and rounding
  logic                acc_valid;
  logic                acc_live;
  logic [ACC_BITS-1:0] acc_value;
  logic [8:0]          acc_exponent;

  kab_accumulator #(
    .SUM_BITS(SUM_BITS),
    .ACC_BITS(ACC_BITS)
  ) u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(aligned_valid),
    .in_first(aligned_first),
    .in_last(aligned_last),
    .in_empty(aligned_empty),
    .in_exponent(aligned_max),
    .in_sum(slice_sum),
    .out_valid(acc_valid),
    .out_live(acc_live),
    .out_value(acc_value),
    .out_exponent(acc_exponent)
  );

  kab_fp32_round #(
    .ACC_BITS(ACC_BITS)
  ) u_round (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(acc_valid),
    .in_live(acc_live),
    .in_value(acc_value),
    .in_exponent(acc_exponent),
    .out_valid(out_valid),
    .out_value(out_value)
  );

endmodule
