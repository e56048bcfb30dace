// Gated delay line that carries operands beside the soft-cap pipeline
module kab_softcap_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [STAGES-1:0] stage_valid,
  input  logic [WIDTH-1:0]  in_data,
  output logic [WIDTH-1:0]  out_data
);

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [WIDTH-1:0] source;
    logic [WIDTH-1:0] held;
    logic             stage_clk;

    if (i == 0) begin : g_first
      assign source = in_data;
    end else begin : g_next
      assign source = g_stage[i-1].held;
    end

    kab_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[i]),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= source;
    end
  end

  assign out_data = g_stage[STAGES-1].held;

endmodule
