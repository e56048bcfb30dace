// Sequential FP32 divider for the job constant k = scale / c
//
// A restoring division takes one quotient bit a cycle. The start cycle lines
// the significands up so that the quotient lies in [1, 2), then 25 cycles
// give 24 significant bits and a round bit, and the last cycle rounds to
// nearest even with the remainder as sticky bit.
module kab_fp32_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] scale,
  input  logic [31:0] cap,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam int QUOTIENT_BITS = 25;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    ROUND
  } state_t;

  // control
  state_t     state;
  logic [4:0] bits_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bits_left <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            bits_left <= 5'(QUOTIENT_BITS - 1);
          end
        end
        DIVIDE: begin
          bits_left <= bits_left - 5'd1;
          if (bits_left == '0) begin
            state <= ROUND;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // operand setup
  logic [23:0] scale_significand;
  logic [23:0] cap_significand;
  logic        shift_dividend;
  logic [9:0]  start_exponent;

  assign scale_significand = {1'b1, scale[22:0]};
  assign cap_significand = {1'b1, cap[22:0]};
  assign shift_dividend = scale_significand < cap_significand;
  assign start_exponent = 10'(scale[30:23]) - 10'(cap[30:23]) + 10'd127 - 10'(shift_dividend);

  // division
  logic        datapath_clk;
  logic        sign;
  logic        zero;
  logic [9:0]  exponent;
  logic [23:0] divisor;
  logic [24:0] remainder;
  logic [24:0] quotient;
  logic [25:0] difference;
  logic        quotient_bit;

  assign difference = {1'b0, remainder} - {2'b00, divisor};
  assign quotient_bit = !difference[25];

  kab_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(start || state == DIVIDE),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  // A subnormal scale reads as zero, and c is always a positive normal number.
  always_ff @(posedge datapath_clk) begin
    if (state == IDLE) begin
      sign <= scale[31] ^ cap[31];
      zero <= scale[30:23] == 8'd0;
      exponent <= start_exponent;
      divisor <= cap_significand;
      remainder <= shift_dividend ? {scale_significand, 1'b0} : {1'b0, scale_significand};
    end else begin
      quotient <= {quotient[23:0], quotient_bit};
      remainder <= (quotient_bit ? difference[24:0] : remainder) << 1;
    end
  end

  // rounding
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_result;
  logic        result_clk;

  assign round_up = quotient[0] && (remainder != '0 || quotient[1]);
  assign rounded = {1'b0, quotient[24:1]} + 25'(round_up);
  assign final_exponent = exponent + 10'(rounded[24]);

  // The exponent is signed here, so bit 9 marks an underflow.
  always_comb begin
    if (zero || final_exponent[9] || final_exponent == '0) begin
      packed_result = {sign, 31'd0};
    end else if (final_exponent >= 10'd255) begin
      packed_result = {sign, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign, final_exponent[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
    end
  end

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(state == ROUND),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= packed_result;
  end

endmodule
