// Slope 1 − t² as a normalized 16-bit significand, over four stages
//
// We square |t| by its halves and subtract from one, which is exact, then
// count the leading zeros and normalize, keeping the top 16 bits.
module kab_softcap_slope (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [3:0]  stage_valid,
  input  logic [23:0] in_t,
  output logic [15:0] out_slope,
  output logic [4:0]  out_lead
);

  // square by halves
  // With |t| split into 12-bit halves, the square needs only the two squares
  // and one cross product.
  logic [23:0] high_square;
  logic [23:0] cross_product;
  logic [23:0] low_square;
  logic        square_clk;

  kab_clock_gate u_square_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    high_square <= in_t[23:12] * in_t[23:12];
    cross_product <= in_t[23:12] * in_t[11:0];
    low_square <= in_t[11:0] * in_t[11:0];
  end

  // one less t squared, in units of 2^-48
  logic [48:0] complement;
  logic        complement_clk;

  kab_clock_gate u_complement_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(complement_clk)
  );

  always_ff @(posedge complement_clk) begin
    complement <= 49'h1_0000_0000_0000 - ({1'b0, high_square, 24'd0} + {12'd0, cross_product, 13'd0}
                                          + {25'd0, low_square});
  end

  // leading zeros
  // With |t| below 1 the complement is at least 2^25 - 1, so only bits 48
  // down to 24 can hold its leading one.
  logic [4:0] lead;

  always_comb begin
    lead = 5'd24;
    for (int i = 24; i <= 48; i++) begin
      if (complement[i]) begin
        lead = 5'(48 - i);
      end
    end
  end

  logic [48:0] count_complement;
  logic [4:0]  count_lead;
  logic        count_clk;

  kab_clock_gate u_count_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_complement <= complement;
    count_lead <= lead;
  end

  // normalize
  logic [48:0] normalized;

  assign normalized = count_complement << count_lead;

  logic norm_clk;

  kab_clock_gate u_norm_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    out_slope <= normalized[48:33];
    out_lead <= count_lead;
  end

endmodule
