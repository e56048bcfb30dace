// Accumulator of one dot engine
//
// The accumulator exponent depends only on the slice exponents, so its
// recurrence runs one stage early, beside the sum tree, and hands the loop
// registered one-hot shift selects. The loop stage then holds only the
// shift of the running sum (or of the slice sum) and a conditional-sum add.
// When a key's last slice has passed, the value, its exponent and whether
// any slice was nonzero stay on the outputs for one cycle with out_valid.
module kab_accumulator #(
  parameter int SUM_BITS = 36,
  parameter int ACC_BITS = 40
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic                in_empty,
  input  logic [8:0]          in_exponent,
  input  logic [SUM_BITS-1:0] in_sum,
  output logic                out_valid,
  output logic                out_live,
  output logic [ACC_BITS-1:0] out_value,
  output logic [8:0]          out_exponent
);

  // exponent recurrence
  logic       live;
  logic [8:0] exponent;
  logic       prior_live;
  logic       running_larger;
  logic [8:0] slice_lead;
  logic [8:0] running_lead;
  logic [5:0] shift_running;
  logic [5:0] shift_slice;
  logic [8:0] next_exponent;
  logic       next_live;
  logic       step_update;
  logic       exponent_clk;

  assign prior_live = live && !in_first;
  assign running_larger = exponent >= in_exponent;
  assign slice_lead = in_exponent - exponent;
  assign running_lead = exponent - in_exponent;
  assign next_live = prior_live || !in_empty;
  assign step_update = in_valid && !in_empty;

  // A shift of 63 fills a 40-bit word with its sign, like any larger one.
  always_comb begin
    shift_running = 6'd0;
    shift_slice = 6'd0;
    next_exponent = in_exponent;
    if (prior_live && running_larger) begin
      shift_slice = (running_lead > 9'd63) ? 6'd63 : running_lead[5:0];
      next_exponent = exponent;
    end else if (prior_live) begin
      shift_running = (slice_lead > 9'd63) ? 6'd63 : slice_lead[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (in_valid) begin
      live <= next_live;
    end
  end

  kab_clock_gate u_exponent_gate (
    .clk(clk),
    .enable(step_update),
    .test_enable(test_enable),
    .gated_clk(exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    exponent <= next_exponent;
  end

  // one-hot shift selects, by 1, 4 and 16
  // Each select drives a whole 40-bit shifter inside the loop, so we keep
  // a copy of the select registers for every ten bits to cut that fan-out.
  localparam int COPIES = 4;

  logic [2:0][3:0] select_running;
  logic [2:0][3:0] select_slice;

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      select_running[digit] = 4'd1 << shift_running[2*digit +: 2];
      select_slice[digit] = 4'd1 << shift_slice[2*digit +: 2];
    end
    // An empty running sum is cleared: no select, so the shifter gives 0.
    if (!prior_live) begin
      select_running[0] = 4'd0;
    end
  end

  // step register
  logic                        step_last;
  logic                        step_load;
  logic [SUM_BITS-1:0]         step_sum;
  logic [COPIES-1:0][2:0][3:0] step_select_running;
  logic [COPIES-1:0][2:0][3:0] step_select_slice;
  logic                        step_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_last <= 1'b0;
      step_load <= 1'b0;
    end else begin
      step_last <= in_valid && in_last;
      step_load <= step_update;
    end
  end

  kab_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_update),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_sum <= in_sum;
    step_select_running <= {COPIES{select_running}};
    step_select_slice <= {COPIES{select_slice}};
  end

  // accumulator loop
  logic [ACC_BITS-1:0] running;
  logic [ACC_BITS-1:0] running_shifted;
  logic [ACC_BITS-1:0] slice_shifted;
  logic [ACC_BITS-1:0] total;
  logic                running_clk;

  kab_dot_shifter #(
    .WIDTH(ACC_BITS),
    .COPIES(COPIES)
  ) u_running_shifter (
    .value(running),
    .select(step_select_running),
    .shifted(running_shifted)
  );

  kab_dot_shifter #(
    .WIDTH(ACC_BITS),
    .COPIES(COPIES)
  ) u_slice_shifter (
    .value(ACC_BITS'($signed(step_sum))),
    .select(step_select_slice),
    .shifted(slice_shifted)
  );

  kab_cond_sum_adder #(
    .WIDTH(ACC_BITS)
  ) u_adder (
    .a(running_shifted),
    .b(slice_shifted),
    .sum(total)
  );

  kab_clock_gate u_running_gate (
    .clk(clk),
    .enable(step_load),
    .test_enable(test_enable),
    .gated_clk(running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= total;
  end

  // key result
  logic       result_clk;
  logic [8:0] result_exponent;
  logic       result_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= step_last;
    end
  end

  kab_clock_gate u_result_gate (
    .clk(clk),
    .enable(step_last),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  // The next key's first slice can update the recurrence at this same edge,
  // and the result still takes the value that the last slice left.
  always_ff @(posedge result_clk) begin
    result_exponent <= exponent;
    result_live <= live;
  end

  assign out_value = running;
  assign out_exponent = result_exponent;
  assign out_live = result_live;

endmodule
