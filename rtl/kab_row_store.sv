// Row store of a tile: shadow and current row sets and the slice select
//
// The load lane writes the shadow set one 64-bit word at a time. A swap
// copies the whole shadow set into the current set at the end of the cycle
// in which the swapping slice is selected, so that slice reads its Q and dO
// elements straight from the shadow set. Every other slice, and the row
// constants, come from the current set.
module kab_row_store
  import kab_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     load_valid,
  input  logic [ROW_ADDR_BITS-1:0] load_addr,
  input  logic [63:0]              load_data,
  input  logic                     swap,
  input  logic [SLICE_BITS-1:0]    slice,
  output logic [W*16-1:0]          q_slice,
  output logic [W*16-1:0]          do_slice,
  output logic [31:0]              row_l,
  output logic [31:0]              row_d,
  output logic [31:0]              row_c,
  output logic [31:0]              row_k,
  output logic [31:0]              row_scale,
  output logic [15:0]              row_query_pos,
  output logic                     row_causal
);

  // word 34 holds 49 bits: scale, query position and causal flag
  localparam int LAST_WORD_BITS = 49;

  // words of a slice, and where the dO row starts
  localparam int SLICE_WORDS = W / 4;
  localparam int DO_WORD = HEAD_DIM / 4;

  logic [ROW_WORDS-1:0][63:0]   current;
  logic [SLICE_WORDS-1:0][63:0] shadow_q_first;
  logic [SLICE_WORDS-1:0][63:0] shadow_do_first;

  for (genvar word = 0; word < ROW_WORDS; word++) begin : g_word
    localparam int BITS = (word == ROW_WORDS - 1) ? LAST_WORD_BITS : 64;

    logic            load_this;
    logic            shadow_clk;
    logic            current_clk;
    logic [BITS-1:0] shadow_bits;
    logic [BITS-1:0] current_bits;

    assign load_this = load_valid && (load_addr == ROW_ADDR_BITS'(word));

    // shadow word
    kab_clock_gate u_shadow_gate (
      .clk(clk),
      .enable(load_this),
      .test_enable(test_enable),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_bits <= load_data[BITS-1:0];
    end

    // current word
    kab_clock_gate u_current_gate (
      .clk(clk),
      .enable(swap),
      .test_enable(test_enable),
      .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk) begin
      current_bits <= shadow_bits;
    end

    assign current[word] = 64'(current_bits);

    // first slice of the shadow set, for the swap bypass
    if (word < SLICE_WORDS) begin : g_q_first
      assign shadow_q_first[word] = shadow_bits;
    end
    if (word >= DO_WORD && word < DO_WORD + SLICE_WORDS) begin : g_do_first
      assign shadow_do_first[word - DO_WORD] = shadow_bits;
    end
  end

  // slice select
  localparam int SLICE_WIDTH = W * 16;
  localparam int DO_BASE = HEAD_DIM * 16;

  logic [ROW_WORDS*64-1:0] current_flat;

  assign current_flat = current;

  // A swap comes only with slice 0, so the bypass needs the shadow set's
  // first slice alone.
  assign q_slice = swap ? shadow_q_first : current_flat[slice*SLICE_WIDTH +: SLICE_WIDTH];
  assign do_slice = swap ? shadow_do_first : current_flat[DO_BASE + slice*SLICE_WIDTH +: SLICE_WIDTH];

  // row constants
  assign row_l = current[32][31:0];
  assign row_d = current[32][63:32];
  assign row_c = current[33][31:0];
  assign row_k = current[33][63:32];
  assign row_scale = current[34][31:0];
  assign row_query_pos = current[34][47:32];
  assign row_causal = current[34][48];

endmodule
