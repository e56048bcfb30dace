// One spine register stage, out to the tiles and back
module kab_spine_stage
  import kab_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          reset_in_n,
  output logic                          reset_out_n,

  input  logic                          bc_valid_in,
  input  logic [2:0]                    bc_slice_in,
  input  logic [W*16-1:0]               bc_k_in,
  input  logic [W*16-1:0]               bc_v_in,
  input  logic [15:0]                   bc_key_in,
  input  logic                          bc_swap_in,
  output logic                          bc_valid_out,
  output logic [2:0]                    bc_slice_out,
  output logic [W*16-1:0]               bc_k_out,
  output logic [W*16-1:0]               bc_v_out,
  output logic [15:0]                   bc_key_out,
  output logic                          bc_swap_out,

  input  logic [LANES-1:0]              ld_valid_in,
  input  logic [ROW_ADDR_BITS-1:0]      ld_addr_in,
  input  logic [63:0]                   ld_data_in,
  output logic [LANES-1:0]              ld_valid_out,
  output logic [ROW_ADDR_BITS-1:0]      ld_addr_out,
  output logic [63:0]                   ld_data_out,

  input  logic [LANES-1:0]              res_valid_in,
  input  logic [LANES-1:0][15:0]        res_p_in,
  input  logic [LANES-1:0][15:0]        res_ds_in,
  output logic [LANES-1:0]              res_valid_out,
  output logic [LANES-1:0][15:0]        res_p_out,
  output logic [LANES-1:0][15:0]        res_ds_out
);

  // Lane 0 is the tile at this stage's tap, higher lanes lie further out.

  // reset pipeline
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_in_n) begin
      bc_valid_out <= 1'b0;
      ld_valid_out <= '0;
      res_valid_out <= '0;
    end else begin
      bc_valid_out <= bc_valid_in;
      ld_valid_out <= ld_valid_in;
      res_valid_out <= res_valid_in;
    end
  end

  // broadcast
  logic broadcast_clk;

  kab_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(bc_valid_in),
    .test_enable(test_enable),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_slice_out <= bc_slice_in;
    bc_k_out <= bc_k_in;
    bc_v_out <= bc_v_in;
    bc_key_out <= bc_key_in;
    bc_swap_out <= bc_swap_in;
  end

  // load lane
  logic load_clk;

  kab_clock_gate u_load_gate (
    .clk(clk),
    .enable(|ld_valid_in),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_addr_out <= ld_addr_in;
    ld_data_out <= ld_data_in;
  end

  // results back
  for (genvar lane = 0; lane < LANES; lane++) begin : g_result
    logic        result_clk;
    logic [15:0] p;
    logic [15:0] ds;

    kab_clock_gate u_result_gate (
      .clk(clk),
      .enable(res_valid_in[lane]),
      .test_enable(test_enable),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      p <= res_p_in[lane];
      ds <= res_ds_in[lane];
    end

    assign res_p_out[lane] = p;
    assign res_ds_out[lane] = ds;
  end

endmodule
