// Round a normalized magnitude to BF16, nearest even, with flush and saturation
module kab_bf16_round #(
  parameter int BITS = 36,
  parameter int LEAD_LOW = 32,
  parameter int EXP_BITS = 18
) (
  input  logic                       sign,
  input  logic [BITS-1:0]            magnitude,
  input  logic signed [EXP_BITS-1:0] exponent,
  output logic [15:0]                result
);

  // The value is magnitude x 2^exponent, and its leading one lies at or above
  // bit LEAD_LOW, so only those positions are searched.
  localparam int LEAD_BITS = $clog2(BITS);

  // leading one
  logic [LEAD_BITS-1:0] lead;

  always_comb begin
    lead = LEAD_BITS'(LEAD_LOW);
    for (int i = LEAD_LOW; i < BITS; i++) begin
      if (magnitude[i]) begin
        lead = LEAD_BITS'(i);
      end
    end
  end

  // round on guard and sticky
  logic [BITS-1:0]           normalized;
  logic [7:0]                kept;
  logic                      guard;
  logic                      sticky;
  logic [8:0]                rounded;
  logic signed [EXP_BITS:0]  biased;

  assign normalized = magnitude << (LEAD_BITS'(BITS - 1) - lead);
  assign kept = normalized[BITS-1 -: 8];
  assign guard = normalized[BITS-9];
  assign sticky = |normalized[BITS-10:0];
  assign rounded = {1'b0, kept} + 9'(guard && (sticky || kept[0]));
  assign biased = (EXP_BITS+1)'(exponent) + (EXP_BITS+1)'(lead) + (EXP_BITS+1)'(127)
                + (EXP_BITS+1)'(rounded[8]);

  // flush and saturate
  always_comb begin
    if (biased <= 0) begin
      result = {sign, 15'd0};
    end else if (biased >= 255) begin
      result = {sign, 15'h7F7F};
    end else begin
      result = {sign, biased[7:0], rounded[6:0]};
    end
  end

endmodule
