// t = tanh(u) by segmented quadratic interpolation, in three stages
//
// The first stage picks the segment from the top bits of |u|, reads its
// coefficients and squares the offset within it. The second forms the linear
// and quadratic terms, and the third adds them to c0, truncates to units of
// 2^-24 (c0 carries the rounding half) and clamps to the range of the format.
module kab_softcap_tanh (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_valid,
  input  logic [29:0] in_u,
  input  logic        in_sign,
  output logic [23:0] out_t,
  output logic        out_sign
);

  // segment and offset
  logic [7:0]  index;
  logic [19:0] offset;

  always_comb begin
    if (in_u[29]) begin
      index = {6'b111000, in_u[28:27]};
      offset = in_u[26:7];
    end else if (in_u[28]) begin
      index = {3'b110, in_u[27:23]};
      offset = in_u[22:3];
    end else if (in_u[27]) begin
      index = {2'b10, in_u[26:21]};
      offset = in_u[20:1];
    end else begin
      index = {1'b0, in_u[26:20]};
      offset = in_u[19:0];
    end
  end

  logic [27:0] c0;
  logic [20:0] c1;
  logic [13:0] c2;
  logic [39:0] offset_square;

  kab_tanh_table u_table (
    .index(index),
    .c0(c0),
    .c1(c1),
    .c2(c2)
  );

  assign offset_square = offset * offset;

  // lookup register
  logic [27:0] lookup_c0;
  logic [20:0] lookup_c1;
  logic [13:0] lookup_c2;
  logic [19:0] lookup_offset;
  logic [13:0] lookup_square;
  logic        lookup_sign;
  logic        lookup_clk;

  kab_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(stage_valid[0]),
    .test_enable(test_enable),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_c0 <= c0;
    lookup_c1 <= c1;
    lookup_c2 <= c2;
    lookup_offset <= offset;
    lookup_square <= offset_square[39:26];
    lookup_sign <= in_sign;
  end

  // linear and quadratic terms
  // The linear term is formed in two halves of the offset, and the third
  // stage adds all four parts exactly before its one truncation.
  logic [30:0]        linear_high;
  logic [30:0]        linear_low;
  logic signed [28:0] quadratic;

  assign linear_high = lookup_c1 * lookup_offset[19:10];
  assign linear_low = lookup_c1 * lookup_offset[9:0];
  assign quadratic = $signed(lookup_c2) * $signed({1'b0, lookup_square});

  logic [27:0]        term_c0;
  logic [30:0]        term_linear_high;
  logic [30:0]        term_linear_low;
  logic signed [27:0] term_quadratic;
  logic               term_sign;
  logic               term_clk;

  kab_clock_gate u_term_gate (
    .clk(clk),
    .enable(stage_valid[1]),
    .test_enable(test_enable),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_c0 <= lookup_c0;
    term_linear_high <= linear_high;
    term_linear_low <= linear_low;
    term_quadratic <= quadratic[27:0];
    term_sign <= lookup_sign;
  end

  // sum, round and clamp
  logic signed [48:0] sum;

  assign sum = $signed({term_c0[27], term_c0, 20'd0})
             + $signed({8'd0, term_linear_high, 10'd0})
             + $signed({18'd0, term_linear_low})
             + $signed({{15{term_quadratic[27]}}, term_quadratic, 6'd0});

  logic result_clk;

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (sum[48]) begin
      out_t <= 24'd0;
    end else if (sum[47:46] != 2'd0) begin
      out_t <= '1;
    end else begin
      out_t <= sum[45:22];
    end
    out_sign <= term_sign;
  end

endmodule
